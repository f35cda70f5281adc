name,figure,value
txlc,bench_cycles_per_residual,8
txlc,cell_area_um2,7174.42
txlc,core_area_um2,28934
txlc,die_area_um2,30789.8
txlc,excepted_endpoints,1210
txlc,exceptions,12
txlc,hold_slack_ns,0.01316
txlc,max_delays_ns,7.35294
txlc,period_ns,0.941176
txlc,power_mw,34.1879
txlc,setup_slack_ns,0.02003
txlc,synth_cells,51364
txlc,timed_endpoints,20765
txlc,wire_length_um,268753
txlc-eco,bench_cycles_per_residual,8
txlc-eco,cell_area_um2,7174.42
txlc-eco,core_area_um2,28934
txlc-eco,die_area_um2,30789.8
txlc-eco,excepted_endpoints,1210
txlc-eco,exceptions,12
txlc-eco,hold_slack_ns,0.01316
txlc-eco,max_delays_ns,7.35294
txlc-eco,period_ns,0.941176
txlc-eco,power_mw,34.1879
txlc-eco,setup_slack_ns,0.02003
txlc-eco,synth_cells,52545
txlc-eco,timed_endpoints,20765
txlc-eco,wire_length_um,268759
