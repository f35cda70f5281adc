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

# Move each leaf driver that stands far from its flip-flops to their centre
# Leaf nets are routed on the signal layers, and the nets above them on M6
# and M7. In development run T21 a reg_clk leaf driver stood 42 um from its
# six flip-flops, and the router took that leaf round on M2 and M3 (82 um,
# 42 vias) to 84 ps of slew at their clock pins at TT, against 60 ps. The
# detailed placement below legalizes the moved buffers.
set moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs {}
  set ys {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {![llength $xs] || $farthest < 30 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2.0)}]
  $inst setLocation $x $y
  lappend moved [format "%s (%.1f um)" [$inst getName] [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement
utl::info FLW 957 "Moved [llength $moved] leaf drivers to their flip-flops: [join $moved {, }]"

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

# Insert one delay buffer ahead of a clock pin, and return its name. The
# command appends a number to the name that it is given.
proc delay_clock_pin {pin name} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  set term [[$db_pin getMTerm] getName]
  lassign [$inst getLocation] x y
  # Put the buffer 2 um west of a macro's pin, where every macro's pins face
  if {[[$inst getMaster] isBlock]} {
    lassign [$db_pin getAvgXY] found x y
    set x [expr {$x - 2 * $microns}]
  }
  regsub -all {[^A-Za-z0-9_]} $name _ name
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin \
    -buffer_name $name -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
  set net [[$inst findITerm $term] getNet]
  $net setSigType CLOCK
  return [[[$net getFirstOutput] getInst] getName]
}

# Take a delay buffer out again and reconnect its loads to its input
proc undo_delay_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Delay a clock pin, one buffer at a time, while each buffer brings the
# arrival measured by a command nearer a target. Returns the buffers kept.
proc delay_towards {pin target measure prefix limit} {
  set arrival [{*}$measure]
  set added 0
  while {$added < $limit && $target > $arrival} {
    set name [delay_clock_pin $pin ${prefix}_$added]
    set delayed [{*}$measure]
    if {abs($target - $delayed) >= abs($target - $arrival)} {
      undo_delay_buffer $name
      break
    }
    set arrival $delayed
    incr added
  }
  return $added
}

# Size a clock buffer to the master that brings the arrival measured by a
# command nearest a target, keeping every pin that it drives within the
# slew limit at SS
proc size_towards {name masters target measure} {
  set inst [get_cells $name]
  set best [get_property $inst ref_name]
  set best_error [expr {abs($target - [{*}$measure])}]
  foreach master $masters {
    replace_cell $inst $master
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter {direction == input}] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set error [expr {abs($target - [{*}$measure])}]
    if {$slew <= 55.0 && $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell $inst $best
  return $best
}

# Flip-flop clock pins below a clock net
proc flop_pins_below {net} {
  set pins {}
  foreach tree_net [clock_tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Median arrival at a set of clock pins, at SS
proc median_arrival {pins} {
  set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# Balance the trunk's taps. Each tap's local tree is built on its own, so
# the root of each tree is delayed towards the latest tap's mean arrival.
# The delay goes below the tap buffer, which keeps the trunk's loads as
# they were built.
set tap_pins {}
foreach tap $::clock_trunk_taps {
  dict set tap_pins $tap [flop_pins_below [$block findNet $tap]]
}
set tap_means {}
dict for {tap pins} $tap_pins {
  dict set tap_means $tap [mean_arrival $pins]
}
set latest_tap [tcl::mathfunc::max {*}[dict values $tap_means]]
set ::tap_root_sizes [lmap size {6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_SL}]
dict for {tap pins} $tap_pins {
  set loads {}
  foreach iterm [[$block findNet $tap] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 955 "Clock tap $tap drives [llength $loads] pins, not its local tree's root buffer alone."
  }
  set before [dict get $tap_means $tap]
  set root [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getName]
  set added [delay_towards [lindex $loads 0] $latest_tap [list mean_arrival $pins] ${tap}_delay 6]
  set size [size_towards $root $::tap_root_sizes $latest_tap [list mean_arrival $pins]]
  utl::info FLW 952 [format "Clock tap %s: %d flip-flops at %.1f ps, %d delay buffers, root %s, now %.1f ps against %.1f ps." \
    $tap [llength $pins] $before $added $size [mean_arrival $pins] $latest_tap]
}

# Register clock pins of core_clk, grouped by the clock gate above them. The
# SRAM gates belong to the SRAM branch and are left out.
set sram_gates [lmap entry $::sram_feeds {lindex $entry 2}]
set gate_nets {}
foreach gate [get_cells -filter {ref_name =~ ICG*} *] {
  if {[get_full_name $gate] in $sram_gates} {
    continue
  }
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
foreach gate [dict keys $gated_pins] {
  set pins [dict get $gated_pins $gate]
  set clock_pin [get_pins -of_objects [get_cells $gate] -filter {lib_pin_name == CLK}]
  set before [mean_arrival $pins]
  set added [delay_towards $clock_pin $core_mean [list mean_arrival $pins] ${gate}_delay 10]
  set size none
  set gated_net [[sta::sta_to_db_pin [get_pins -of_objects [get_cells $gate] -filter {direction == output}]] getNet]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [get_property [get_cells [lindex $loads 0]] ref_name]]} {
    set size [size_towards [lindex $loads 0] $::tap_root_sizes $core_mean [list mean_arrival $pins]]
  }
  utl::info FLW 944 [format "Clock gate %s: %d registers at %.1f ps, %d delay buffers, root %s, now %.1f ps against %.1f ps." \
    $gate [llength $pins] $before $added $size [mean_arrival $pins] $core_mean]
}

# Trim outlying leaves towards the median of every flip-flop. An early leaf
# gets a delay buffer ahead of its driver, sized to the nearest step, and a
# late leaf a stronger driver.
set all_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set median [median_arrival $all_pins]
set trimmed_early 0
set trimmed_late 0
set ::delay_sizes [lmap size {2 3 4 4f 5 6f 8} {string cat BUFx $size _ASAP7_75t_SL}]
set ::leaf_sizes [lmap size {12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_SL}]
foreach net [lindex [split_clock_tree [clock_tree_nets [[$block findBTerm core_clk] getNet]]] 0] {
  if {![drives_flip_flops $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pins [flop_pins_below $net]
  set mean [mean_arrival $pins]
  set buffer [[$driver getInst] getName]
  if {$median - $mean > 8.0} {
    set added [delay_towards [get_pins $buffer/A] $median [list mean_arrival $pins] ${buffer}_delay 2]
    if {$added} {
      set delay [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      size_towards [[$delay getInst] getName] $::delay_sizes $median [list mean_arrival $pins]
      incr trimmed_early
    }
  } elseif {$mean - $median > 5.0} {
    set size [get_property [get_cells $buffer] ref_name]
    if {[size_towards $buffer $::leaf_sizes $median [list mean_arrival $pins]] ne $size} {
      incr trimmed_late
    }
  }
}
set after [lsort -real [lmap pin $all_pins {get_property $pin arrival_max_rise}]]
utl::info FLW 953 [format "Leaf trim: %d early leaves delayed, %d late leaves resized, flip-flops now %.1f to %.1f ps, median %.1f ps." \
  $trimmed_early $trimmed_late [lindex $after 0] [lindex $after end] $median]

# Delay each SRAM clock pin to a lead of 70 ps on the flip-flops' median at
# SS. Every fakeram input needs 50 ps of hold, and with the pins clocked with
# the flip-flops each input took about five hold buffers. The lead is about
# 50 ps at FF. The macros' inputs come from nearby registers with hundreds
# of picoseconds of setup margin, so the earlier capture edge costs nothing.
set sram_lead 70.0
set sram_target [expr {$median - $sram_lead}]
foreach entry $::sram_feeds {
  lassign $entry name buffer gate
  set pin [get_pins $name/clk]
  set before [get_property $pin arrival_max_rise]
  set added [delay_towards $pin $sram_target [list get_property $pin arrival_max_rise] ${buffer}_delay 12]
  utl::info FLW 954 [format "SRAM %s: clock at %.1f ps, %d delay buffers, now %.1f ps against %.1f ps." \
    $name $before $added [get_property $pin arrival_max_rise] $sram_target]
}

# Delay reg_clk at its root to 15 ps ahead of core_clk's mean arrival. In
# the shift mode both clocks come in phase and are timed together, and
# reg_clk's own tree is about 200 ps shorter, which failed hold on every
# reg_clk to core_clk path. The placement estimate takes the trunk's wide
# M6 wires at the M5 rate, so core_clk came out 50 ps earlier once routed
# and reg_clk 29 ps earlier (run R5): balanced here, reg_clk ended 14 ps
# behind core_clk and 0.2 ps over the 300 ps insertion goal.
set reg_lead 15.0
set core_mean [mean_arrival $free_pins]
set reg_target [expr {$core_mean - $reg_lead}]
set reg_pins [all_registers -clock reg_clk -edge_triggered -clock_pins]
set before [mean_arrival $reg_pins]
set reg_mean $before
set added 0
set reg_port [$block findBTerm reg_clk]
set port_box [$reg_port getBBox]
set step 20.0
while {$reg_target - $reg_mean > 0.5 * $step && $added < 30} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$reg_port getNet] getName] \
    -buffer_name reg_clk_delay -net_name reg_clk_delayed \
    -location [list [expr {[$port_box xMax] / double($microns) + 3.0 + $added}] [expr {[$port_box yMin] / double($microns)}]]
  incr added
  set previous $reg_mean
  set reg_mean [mean_arrival $reg_pins]
  set step [expr {$reg_mean - $previous}]
}

# Size the buffer at the port to the nearest step
set size none
if {$added} {
  set loads [lmap iterm [[$reg_port getNet] getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  set size [size_towards [lindex $loads 0] $::delay_sizes $reg_target [list mean_arrival $reg_pins]]
  set reg_mean [mean_arrival $reg_pins]
}
utl::info FLW 945 [format "reg_clk: %d delay buffers at the root, the first %s, mean arrival %.1f ps, now %.1f ps against %.1f ps (core_clk %.1f ps)." \
  $added $size $before $reg_mean $reg_target $core_mean]

# Read the SDC again, since the port budgets follow the new arrivals. Then
# buffer the scan enable and test mode nets, which placement left alone
# while they were held constant, and repair setup at SS and hold at FF.
# The scan enable tree keeps placement's 10% slew margin: built to the
# limit itself, one of its BUFx2 reached 306 ps at SS on the global route
# of release run R22's first attempt, and its 32 SE pins up to 328 ps once
# scaled by the global-route check.
time_functional_mode
estimate_parasitics -placement
repair_design -slew_margin 10 -verbose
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

# Give the designed trunk wide wires on M6 and M7, and keep the tree's inner
# nets on those layers. ASAP7's width tables allow only set widths there
# (0.032, 0.16, 0.288 um and up), and every wire wider than the minimum needs
# 0.072 um to its neighbours. A plain double width of 0.064 um is no legal
# width, and on M4 and below it left Rect Only and spacing markers at the
# buffer pins, so the rule names M6 and M7 alone and the global router keeps
# the inner clock nets on them.
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
$block setMinLayerForClock [[$tech findLayer M6] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer M7] getRoutingLevel]
utl::info FLW 942 "Clock trunk rule on [llength $::clock_trunk_nets] nets, inner clock nets on M6 and M7."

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
