name,figure,value
ice_tile,bench_cycles,34318
ice_tile,bench_element_cycles,44
ice_tile,bench_report_latency_cycles,7011
ice_tile,cell_area_um2,5117.38
ice_tile,core_area_um2,6599.49
ice_tile,die_area_um2,6779.7
ice_tile,excepted_endpoints,0
ice_tile,exceptions,2
ice_tile,hold_slack_ns,0.006392
ice_tile,period_ns,0.678168
ice_tile,power_mw,15.9876
ice_tile,setup_slack_ns,0.030832
ice_tile,synth_cells,25038
ice_tile,timed_endpoints,29928
ice_tile,wire_length_um,209315
