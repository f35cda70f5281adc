# Routed timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] timing_modes.tcl]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco_timing.rpt
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set ::clock_tree_built 1

# Extract a routed database and read its parasitics at both corners. The
# extraction runs in a session of its own, because OpenRCX orders every wire
# again and leaves zero-length segments that the detailed router cannot read
# back (Error2: bp.y() >= ep.y()), which broke about 1,250 untouched nets
# (checkConnectivity) when the repair was routed in the same session.
set ::eco_directory [file dirname [file normalize [info script]]]
proc read_routed_parasitics {database name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set ::env(EXTRACT_ODB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) $::eco_directory/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Worst setup and hold slack of the current mode
proc worst_slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Record the slacks of both modes, and tell whether any lies below the
# stage's margin
proc check_modes {title} {
  upvar report report setup_margin setup_margin hold_margin hold_margin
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
  expr {min($func_setup, $shift_setup) < $setup_margin || min($func_hold, $shift_hold) < $hold_margin}
}

file delete $report
read_routed_parasitics $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_before

# Balance both clocks on the extracted parasitics, without derates as the
# clock check measures them. The swaps keep every wire, so the parasitics
# stand.
source [file join [file dirname [info script]] clock_balance.tcl]
set balance_report $::env(REPORTS_DIR)/5_4_clock_balance.rpt
file delete $balance_report
unset_timing_derate
foreach clock {core_clk reg_clk} {
  balance_clock $clock $::env(ECO_CLOCK_SKEW_GOAL) $balance_report
}
set failing [check_modes "Routed"]

# Pass the database on when nothing misses
set nets_file $::env(RESULTS_DIR)/5_4_eco_nets.txt
set repaired $::env(RESULTS_DIR)/5_4_repaired.odb
if {!$failing} {
  utl::report "No setup or hold slack below the margins on the routed database, nothing to repair."
  close [open $nets_file w]
  orfs_write_db $repaired
  exit
}

# Note the cells and guides, and open the incremental global route ahead of
# the first change, so that the router sees every moved pin
source [file join [file dirname [info script]] eco_route.tcl]
set cells [eco_note_cells]
set guides [eco_note_guides]
global_route -start_incremental
remove_fillers

# Repair with the routed parasitics, hold in the shift mode first. The
# design is loaded here without the flow's list of barred cells, so the
# list is applied before the repair, or hold repair takes HB4xp67 cells.
set_dont_use $::env(DONT_USE_CELLS)
time_shift_mode
repair_timing -hold -hold_margin $hold_margin -verbose
time_functional_mode
# Buffer removal is skipped, because it crashed in UnbufferMove on nets with
# extracted parasitics
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffer_removal -verbose

# Legalize and reroute the changed cells alone
set changed [eco_changed_cells $cells]
utl::report "Repair changed [llength $changed] cells."
eco_legalize $changed
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
set rerouted [eco_reroute [eco_changed_cells $cells] $guides $arguments]
if {![design_is_routed]} {
  error "Nets were left unrouted by the routed repair."
}
set channel [open $nets_file w]
puts $channel [join $rerouted \n]
close $channel

# Fill the rows again, write the database and check its timing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $repaired
read_routed_parasitics $repaired 5_4_eco_after
check_modes "Repaired"
