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
