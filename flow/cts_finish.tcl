# Clock tree completion

source [file join [file dirname [info script]] timing_modes.tcl]

# Collect the buffered tree below a clock net, without entering clock gates
proc clock_tree_nets {root} {
  set tree {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $tree
}

# Split a tree into its leaf nets, which reach registers or clock gates,
# and its trunk nets, which reach only other tree buffers
proc split_clock_tree {tree} {
  set leaves {}
  set trunk {}
  foreach net $tree {
    set reaches_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set reaches_sink 1
      }
    }
    if {$reaches_sink} {
      lappend leaves $net
    } else {
      lappend trunk $net
    }
  }
  return [list $leaves $trunk]
}

# Tell whether a net clocks flip-flops, as against clock gates alone
proc drives_flip_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]

# Hang each SRAM clock pin on the register tree. A buffer next to the pin is
# fed from the parent of the nearest leaf net, so that the macro is clocked at
# the depth of the flip-flops around it. Hung on the leaf itself, the three
# capture macros shared one leaf buffer across 80 um and were clocked about
# 100 ps after their write data flip-flops. A buffer beside the leaf buffer,
# or one level higher, drove the long wire to the pin at the top of the macro
# and came 25 to 50 ps later still.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name clock
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [split_clock_tree [clock_tree_nets [$block findNet $clock]]] leaves trunk
  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![drives_flip_flops $net]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]

  # Place the buffer west of the pin, where the pins of every macro face
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set output [odb::dbNet_create $block "sram_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {$pin_x - 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 941 "SRAM $name clocked by sram_clock_buffer_$index from [$parent getName]."
  incr index
}

# Time the built tree. The SDC is read again, because the port budgets follow
# the mean clock arrival at the registers. Scan enable and test mode are left
# free, so that hold repair also sees the shift paths.
set ::clock_tree_built 1
time_functional_mode
estimate_parasitics -placement

# Buffer the scan outputs. The chains were stitched to these ports after
# placement had buffered the others.
set microns [$block getDbUnitsPerMicron]
foreach port [get_ports {scan_out[*]}] {
  set name [get_full_name $port]
  set box [[$block findBTerm $name] getBBox]
  regexp {\[(\d+)\]} $name -> bit
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $port \
    -buffer_name scan_out_buffer_$bit -net_name scan_out_buffered_$bit \
    -location [list [expr {[$box xMax] / double($microns) + 2.0}] [expr {[$box yMin] / double($microns)}]]
}

# Mean arrival at a set of register clock pins, at SS
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Insert one delay buffer ahead of a clock pin
proc delay_clock_pin {pin name} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin \
    -buffer_name $name -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
}

# Register clock pins of core_clk, grouped by the clock gate above them
set gate_nets {}
foreach gate [get_cells -filter {ref_name =~ ICG*} *] {
  set output [[sta::sta_to_db_pin [get_pins -of_objects $gate -filter {direction == output}]] getNet]
  foreach net [clock_tree_nets $output] {
    dict set gate_nets [$net getName] [get_full_name $gate]
  }
}
set free_pins {}
set gated_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [dict exists $gate_nets [$net getName]]} {
    dict lappend gated_pins [dict get $gate_nets [$net getName]] $pin
  } else {
    lappend free_pins $pin
  }
}

# Delay each clock gate to the free registers' mean arrival. The tree builder
# drives the gates from a short macro tree of their own, so their registers
# were the earliest sinks by 40 to 60 ps.
set core_mean [mean_arrival $free_pins]
set index 0
foreach gate [dict keys $gated_pins] {
  set pins [dict get $gated_pins $gate]
  set clock_pin [get_pins -of_objects [get_cells $gate] -filter {lib_pin_name == CLK}]
  set before [mean_arrival $pins]
  set gated_mean $before
  set added 0
  while {$core_mean - $gated_mean > 10.0 && $added < 10} {
    delay_clock_pin $clock_pin clock_gate_delay_$index
    incr index
    incr added
    set gated_mean [mean_arrival $pins]
  }
  utl::info FLW 944 [format "Clock gate %s: %d registers at %.1f ps, %d delay buffers, now %.1f ps against %.1f ps." \
    $gate [llength $pins] $before $added $gated_mean $core_mean]
}

# Delay reg_clk at its root to core_clk's mean arrival. In the shift mode both
# clocks come in phase and are timed together, and reg_clk's own tree is about
# 230 ps shorter, which failed hold on every reg_clk to core_clk path.
set reg_pins [all_registers -clock reg_clk -edge_triggered -clock_pins]
set before [mean_arrival $reg_pins]
set reg_mean $before
set added 0
set reg_port [$block findBTerm reg_clk]
set port_box [$reg_port getBBox]
set step 20.0
while {$core_mean - $reg_mean > 0.5 * $step && $added < 30} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$reg_port getNet] getName] \
    -buffer_name reg_clk_delay -net_name reg_clk_delayed \
    -location [list [expr {[$port_box xMax] / double($microns) + 3.0 + $added}] [expr {[$port_box yMin] / double($microns)}]]
  incr added
  set previous $reg_mean
  set reg_mean [mean_arrival $reg_pins]
  set step [expr {$reg_mean - $previous}]
}
utl::info FLW 945 [format "reg_clk: %d delay buffers at the root, mean arrival %.1f ps, now %.1f ps against core_clk's %.1f ps." \
  $added $before $reg_mean $core_mean]

# Read the SDC again, since the port budgets follow the new arrivals. Then
# buffer the scan enable and test mode nets, which placement left alone
# while they were held constant, and repair setup at SS and hold at FF.
time_functional_mode
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Repair hold and removal in the shift mode
time_shift_mode
estimate_parasitics -placement
utl::info FLW 946 "Shift mode before hold repair: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps."
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 947 "Shift mode after hold repair: worst hold [format %.1f $shift_hold] ps."

# Return to the functional mode and repair what the shift pass changed
time_functional_mode
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Give the trunk of each tree double width and spacing
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $microns}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $microns}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_count 0
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set root [$block findNet [get_full_name $source]]
  lassign [split_clock_tree [clock_tree_nets $root]] leaves trunk
  foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
utl::info FLW 942 "Clock trunk rule on $trunk_count nets."

# Report the tree and the repaired timing at both corners
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_latency -scenes slow > $report
report_clock_latency -scenes fast >> $report
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
set channel [open $report a]
puts $channel "Shift mode worst hold after its repair: [format %.1f $shift_hold] ps"
close $channel
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report
report_worst_slack -max
report_worst_slack -min
