name,figure,value
txlc,bench_cycles_per_residual,8
txlc,cell_area_um2,6967.71
txlc,core_area_um2,28934
txlc,die_area_um2,30789.8
txlc,excepted_endpoints,1210
txlc,exceptions,12
txlc,hold_slack_ns,0.012615
txlc,max_delays_ns,7.35294
txlc,period_ns,0.941176
txlc,power_mw,33.9455
txlc,setup_slack_ns,0.020016
txlc,synth_cells,51364
txlc,timed_endpoints,20765
txlc,wire_length_um,266830
