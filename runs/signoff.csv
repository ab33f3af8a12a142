name,figure,value
ice_tile,bench_cycles,34318
ice_tile,bench_element_cycles,44
ice_tile,bench_report_latency_cycles,7011
ice_tile,cell_area_um2,5142.7
ice_tile,core_area_um2,6599.49
ice_tile,die_area_um2,6779.7
ice_tile,excepted_endpoints,0
ice_tile,exceptions,1
ice_tile,hold_slack_ns,0.006309
ice_tile,period_ns,0.678168
ice_tile,power_mw,15.9383
ice_tile,setup_slack_ns,0.020337
ice_tile,synth_cells,25038
ice_tile,timed_endpoints,37334
ice_tile,wire_length_um,200406
ice_tile_macs2,bench_cycles,19347
ice_tile_macs2,bench_element_cycles,22
ice_tile_macs2,bench_report_latency_cycles,4230
ice_tile_macs2,cell_area_um2,6417.56
ice_tile_macs2,core_area_um2,8341.92
ice_tile_macs2,die_area_um2,8544.46
ice_tile_macs2,excepted_endpoints,0
ice_tile_macs2,exceptions,1
ice_tile_macs2,hold_slack_ns,0.00438
ice_tile_macs2,period_ns,0.678168
ice_tile_macs2,power_mw,19.7184
ice_tile_macs2,setup_slack_ns,0.029957
ice_tile_macs2,synth_cells,31317
ice_tile_macs2,timed_endpoints,44633
ice_tile_macs2,wire_length_um,293087
ice_tile_macs2_eco,bench_cycles,19347
ice_tile_macs2_eco,bench_element_cycles,22
ice_tile_macs2_eco,bench_report_latency_cycles,4230
ice_tile_macs2_eco,cell_area_um2,6446.77
ice_tile_macs2_eco,core_area_um2,8341.92
ice_tile_macs2_eco,die_area_um2,8544.46
ice_tile_macs2_eco,excepted_endpoints,0
ice_tile_macs2_eco,exceptions,2
ice_tile_macs2_eco,hold_slack_ns,0.00869
ice_tile_macs2_eco,period_ns,0.678168
ice_tile_macs2_eco,power_mw,19.4325
ice_tile_macs2_eco,setup_slack_ns,0.016326
ice_tile_macs2_eco,synth_cells,31317
ice_tile_macs2_eco,timed_endpoints,35646
ice_tile_macs2_eco,wire_length_um,300292
ice_top,bench_cycles,34318
ice_top,bench_element_cycles,44
ice_top,bench_report_latency_cycles,7011
ice_top,cell_area_um2,7448.88
ice_top,core_area_um2,158671
ice_top,die_area_um2,158671
ice_top,excepted_endpoints,0
ice_top,exceptions,1
ice_top,hold_slack_ns,0.007362
ice_top,period_ns,0.678168
ice_top,power_mw,369.186
ice_top,setup_slack_ns,0.001367
ice_top,synth_cells,31484
ice_top,timed_endpoints,58302
ice_top,wire_length_um,1.12262e+06
ice_top_macs2,bench_cycles,19347
ice_top_macs2,bench_element_cycles,22
ice_top_macs2,bench_report_latency_cycles,4230
ice_top_macs2,cell_area_um2,8066.27
ice_top_macs2,core_area_um2,188747
ice_top_macs2,die_area_um2,188747
ice_top_macs2,excepted_endpoints,0
ice_top_macs2,exceptions,1
ice_top_macs2,hold_slack_ns,0.013167
ice_top_macs2,period_ns,0.678168
ice_top_macs2,power_mw,418.011
ice_top_macs2,setup_slack_ns,0.001128
ice_top_macs2,synth_cells,31825
ice_top_macs2,timed_endpoints,58302
ice_top_macs2,wire_length_um,1.2411e+06
ice_top_macs2_eco,bench_cycles,19347
ice_top_macs2_eco,bench_element_cycles,22
ice_top_macs2_eco,bench_report_latency_cycles,4230
ice_top_macs2_eco,cell_area_um2,7081.19
ice_top_macs2_eco,core_area_um2,188747
ice_top_macs2_eco,die_area_um2,188747
ice_top_macs2_eco,excepted_endpoints,0
ice_top_macs2_eco,exceptions,2
ice_top_macs2_eco,hold_slack_ns,0.008322
ice_top_macs2_eco,period_ns,0.678168
ice_top_macs2_eco,power_mw,413.191
ice_top_macs2_eco,setup_slack_ns,0.036476
ice_top_macs2_eco,synth_cells,32000
ice_top_macs2_eco,timed_endpoints,49470
ice_top_macs2_eco,wire_length_um,1.19454e+06
