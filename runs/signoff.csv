name,figure,value
ice_tile,bench_cycles,34318
ice_tile,bench_element_cycles,44
ice_tile,bench_report_latency_cycles,7011
ice_tile,cell_area_um2,5142.07
ice_tile,core_area_um2,6599.49
ice_tile,die_area_um2,6779.7
ice_tile,excepted_endpoints,0
ice_tile,exceptions,2
ice_tile,hold_slack_ns,0.006764
ice_tile,period_ns,0.678168
ice_tile,power_mw,16.0632
ice_tile,setup_slack_ns,0.023323
ice_tile,synth_cells,25038
ice_tile,timed_endpoints,29928
ice_tile,wire_length_um,211820
ice_tile_macs2,bench_cycles,19347
ice_tile_macs2,bench_element_cycles,22
ice_tile_macs2,bench_report_latency_cycles,4230
ice_tile_macs2,cell_area_um2,6364.91
ice_tile_macs2,core_area_um2,8245.51
ice_tile_macs2,die_area_um2,8446.95
ice_tile_macs2,excepted_endpoints,0
ice_tile_macs2,exceptions,2
ice_tile_macs2,hold_slack_ns,0.007497
ice_tile_macs2,period_ns,0.678168
ice_tile_macs2,power_mw,19.4443
ice_tile_macs2,setup_slack_ns,0.023854
ice_tile_macs2,synth_cells,31317
ice_tile_macs2,timed_endpoints,35646
ice_tile_macs2,wire_length_um,293630
ice_top,bench_cycles,34318
ice_top,bench_element_cycles,44
ice_top,bench_report_latency_cycles,7011
ice_top,cell_area_um2,6835
ice_top,core_area_um2,158671
ice_top,die_area_um2,158671
ice_top,excepted_endpoints,0
ice_top,exceptions,2
ice_top,hold_slack_ns,0.008426
ice_top,period_ns,0.678168
ice_top,power_mw,369.963
ice_top,setup_slack_ns,0.016982
ice_top,synth_cells,31730
ice_top,timed_endpoints,49470
ice_top,wire_length_um,1.11681e+06
ice_top_macs2,bench_cycles,19347
ice_top_macs2,bench_element_cycles,22
ice_top_macs2,bench_report_latency_cycles,4230
ice_top_macs2,cell_area_um2,6917.7
ice_top_macs2,core_area_um2,187277
ice_top_macs2,die_area_um2,187277
ice_top_macs2,excepted_endpoints,0
ice_top_macs2,exceptions,2
ice_top_macs2,hold_slack_ns,0.000885
ice_top_macs2,period_ns,0.678168
ice_top_macs2,power_mw,418.366
ice_top_macs2,setup_slack_ns,0.019213
ice_top_macs2,synth_cells,32058
ice_top_macs2,timed_endpoints,49470
ice_top_macs2,wire_length_um,1.16717e+06
