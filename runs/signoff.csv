name,figure,value
txlc,bench_cycles_per_residual,8
txlc,cell_area_um2,6868.14
txlc,core_area_um2,28934
txlc,die_area_um2,30789.8
txlc,excepted_endpoints,1194
txlc,exceptions,12
txlc,hold_slack_ns,0.013348
txlc,max_delays_ns,7.35294
txlc,period_ns,0.941176
txlc,power_mw,33.4682
txlc,setup_slack_ns,0.020019
txlc,synth_cells,50120
txlc,timed_endpoints,20706
txlc,wire_length_um,263612
