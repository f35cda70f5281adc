# Timing repair after placement

# Split long wires, with a slew margin, ahead of timing repair
# On the global route of development run T21, 2-pin nets of 84 to 119 um
# behind BUFx2 to BUFx5 buffers took up to 96 ps of slew past their driver at
# SS, and one driver stood at 302 ps, so the global-route check
# (grt_electrical.tcl) stopped the flow. A 60 um wire takes about a quarter
# of that slew.
estimate_parasitics -placement
repair_design -max_wire_length 60 -slew_margin 10 -verbose

# Repair setup at the slow corner, then legalize the new cells
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 931 "Placement violations after repair [check_placement -verbose]."

# Connect the supplies of the new buffers
global_connect

# Report the placed timing
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -format full_clock_expanded >> $report
utl::report "Placed worst setup slack [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
