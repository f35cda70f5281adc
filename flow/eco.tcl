# Routed timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] timing_modes.tcl]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco_timing.rpt
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set ::clock_tree_built 1

# Extract the routed parasitics and read them at both corners
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Worst setup and hold slack of the current mode
proc worst_slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Record the slacks of both modes, and tell whether any is negative
proc check_modes {title} {
  upvar report report
  time_functional_mode
  lassign [worst_slacks] func_setup func_hold
  time_shift_mode
  lassign [worst_slacks] shift_setup shift_hold
  set line [format "%s: func setup %.1f ps, func hold %.1f ps, shift setup %.1f ps, shift hold %.1f ps" \
    $title $func_setup $func_hold $shift_setup $shift_hold]
  utl::report $line
  set channel [open $report a]
  puts $channel $line
  close $channel
  expr {min($func_setup, $shift_setup, $func_hold, $shift_hold) < 0.0}
}

file delete $report
read_routed_parasitics 5_4_eco_before
set failing [check_modes "Routed"]

# Pass the database on unchanged when nothing misses
if {!$failing} {
  utl::report "No setup or hold miss on the routed database, nothing to repair."
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Note each cell's master, so that new and resized cells are found afterwards
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

# Repair with the routed parasitics, hold in the shift mode first
remove_fillers
time_shift_mode
repair_timing -hold -hold_margin $hold_margin -verbose
time_functional_mode
# Buffer removal is skipped, because it crashed in UnbufferMove on nets with
# extracted parasitics
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffer_removal -verbose

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
utl::report "Repair changed [dict size $changed] cells."

# Legalize only the changed cells. Every other cell is locked meanwhile and
# set back to its status afterwards.
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# Route the block again. Detailed routing of the changed nets alone, after
# global_route -start_incremental and -end_incremental, stopped with
# checkConnectivity breaks on about 1,250 untouched nets whose routed wires
# leave their guides, so every signal wire is taken off and the block is
# routed from its global route on.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
detailed_route {*}$arguments
if {![design_is_routed]} {
  error "Nets were left unrouted by the routed repair."
}

# Fill the rows again and check the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
read_routed_parasitics 5_4_eco_after
check_modes "Repaired"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
