# Timing repair after placement

# Split long wires, with a slew margin, ahead of timing repair
# On the global route of development run T21, 2-pin nets of 84 to 119 um
# behind BUFx2 to BUFx5 buffers took up to 96 ps of slew past their driver at
# SS, and one driver stood at 302 ps, so the global-route check
# (grt_electrical.tcl) stopped the flow. A 60 um wire takes about a quarter
# of that slew. The fanout limit here is 48, under the SDC's 64: on the
# global route of release run R22's third attempt a BUFx10 drove 56 loads
# spread over 26 x 22 um of the square history, whose slew reached 205 ps
# at FF, 329 ps once scaled by the global-route check. The slew margin is
# 20%: in the fourth attempt two BUFx2 that drove 48 loads each stood at
# 282.6 ps at SS on placement parasitics and 302.7 ps on the global route.
estimate_parasitics -placement
set_max_fanout 48 [current_design]
repair_design -max_wire_length 60 -slew_margin 20 -verbose
set_max_fanout 64 [current_design]

# Split the nets of x1 drivers again where a load lies over 45 um away
# A weak driver's slew climbs steeply with its wire, and a route that goes
# round a macro comes out longer than the placement estimate. On the global
# route of release run R22's second attempt an OAI21x1 drove 57 um across
# the ring macro to one D pin at 299.7 ps at SS, and the global-route check
# stopped the flow.
estimate_parasitics -placement
set weak_nets {}
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $driver eq "NULL"
      || ![regexp {x1_|xp[0-9]+_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set farthest 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$farthest > 45 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    lappend weak_nets [$net getName]
  }
}
foreach name $weak_nets {
  rsz::repair_net_cmd [get_nets $name] 45e-6 0.1 0.0
}
utl::info FLW 932 "Split the wires of [llength $weak_nets] nets whose x1 driver has a load over 45 um away."

# Drive every net of more than 32 loads with a BUFx6f at least
# The fanout buffers that the repair picks meet the slew limit on placement
# parasitics and no more. In release run R22's fifth attempt a BUFx3 drove
# 48 loads over 19 x 23 um of the lanes at 257 ps at SS, their wire added
# 54 ps on the global route, and the global-route check scaled that to
# 360 ps.
set strengthened 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $driver eq "NULL"
      || [llength [$net getITerms]] <= 33} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^BUFx(2|3|4|4f|5)_} [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] BUFx6f_ASAP7_75t_L
    incr strengthened
  }
}
utl::info FLW 933 "Drove $strengthened nets of more than 32 loads with a BUFx6f."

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
