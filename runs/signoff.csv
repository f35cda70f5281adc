name,figure,value
txlc,bench_cycles_per_residual,8
txlc,cell_area_um2,6971.97
txlc,core_area_um2,28934
txlc,die_area_um2,30789.8
txlc,excepted_endpoints,1192
txlc,exceptions,12
txlc,hold_slack_ns,0.008786
txlc,max_delays_ns,7.35294
txlc,period_ns,0.941176
txlc,power_mw,49.1645
txlc,setup_slack_ns,0.032779
txlc,synth_cells,53323
txlc,timed_endpoints,20668
txlc,wire_length_um,277509
txlc-eco,bench_cycles_per_residual,8
txlc-eco,cell_area_um2,6983.24
txlc-eco,core_area_um2,28934
txlc-eco,die_area_um2,30789.8
txlc-eco,excepted_endpoints,1194
txlc-eco,exceptions,12
txlc-eco,hold_slack_ns,0.008891
txlc-eco,max_delays_ns,7.35294
txlc-eco,period_ns,0.941176
txlc-eco,power_mw,49.2125
txlc-eco,setup_slack_ns,0.033264
txlc-eco,synth_cells,52804
txlc-eco,timed_endpoints,20672
txlc-eco,wire_length_um,279875
