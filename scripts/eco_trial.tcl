# Incremental route trial on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_route.tcl]

set block [ord::get_db_block]
set start [clock seconds]
set resized {_053560_ NOR2x2_ASAP7_75t_R _053566_ AND2x4_ASAP7_75t_R}
set buffered_net _011094_

# Note the cells and guides, and start the incremental global route
set cells [eco_note_cells]
set guides [eco_note_guides]
utl::report "eco_trial: noted [dict size $cells] cells and the guides of [dict size $guides] nets"

# Load every net's guides into the global router, as the resizer and the
# antenna checker do, so that -end_incremental writes the guides of all nets
grt::have_routes
global_route -start_incremental
remove_fillers

# Resize two data-path cells and buffer one data net
foreach {name master} $resized {
  utl::report "eco_trial: $name [[[$block findInst $name] getMaster] getName] -> $master"
  replace_cell $name $master
}
insert_buffer -net $buffered_net -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_trial_buffer -net_name eco_trial_net
utl::report "eco_trial: buffered $buffered_net"

# Legalize and reroute the changed cells
set changed [eco_changed_cells $cells]
utl::report "eco_trial: [llength $changed] changed cells: [join $changed {, }]"
eco_legalize $changed
set changed [eco_changed_cells $cells]
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_trial_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
set route_start [clock seconds]
set rerouted [eco_reroute $changed $guides $arguments]
set route_time [expr {[clock seconds] - $route_start}]

# Check the route
set markers [detailed_route_num_drvs]
set routed [design_is_routed]
utl::report "eco_trial: [llength $rerouted] nets rerouted: [join $rerouted {, }]"
utl::report "eco_trial: $markers router markers, design routed: $routed, detailed route [format %.1f [expr {$route_time / 60.0}]] min"
if {!$routed || $markers > 0} {
  error "eco_trial: the reroute left unrouted nets or router markers"
}

# Fill the rows again and write the database with its list of rerouted nets
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set channel [open $::env(RESULTS_DIR)/5_4_eco_trial_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_trial.odb
utl::report "eco_trial: done in [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"
