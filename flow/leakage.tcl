# Routed leakage recovery

# Report the leakage of a database at the typical corner. The stage runs
# this branch in a session of its own, because the flow's session holds
# only the slow and fast corners.
if {[info exists ::env(LEAKAGE_POWER_ODB)]} {
  foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $::env(LEAKAGE_POWER_ODB)
  puts "leakage_typical [lindex [sta::design_power [sta::cmd_scene]] 2]"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_repaired.odb 5_1_grt.sdc
source [file join [file dirname [info script]] timing_modes.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
set ::leakage_script [file normalize [info script]]
set block [ord::get_db_block]
set start [clock seconds]
set setup_floor $::env(LEAKAGE_SETUP_MARGIN)
set hold_floor $::env(ECO_HOLD_MARGIN)
set report $::env(REPORTS_DIR)/5_6_leakage.rpt
file delete $report

# Write a line to the log and the report
proc leakage_report {line} {
  utl::report $line
  set channel [open $::report a]
  puts $channel $line
  close $channel
}

# Read the routed parasitics, extracted in a session of its own as in the
# routed repair. The swaps move no wire, so they hold to the end.
set spef $::env(RESULTS_DIR)/5_6_leakage.spef
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_4_repaired.odb
set ::env(EXTRACT_SPEF) $spef
exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file join [file dirname $::leakage_script] extract.tcl] >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef

# Leakage of the typical corner, read from a database by a child session
proc leakage_typical {database} {
  set ::env(LEAKAGE_POWER_ODB) $database
  set output [exec [info nameofexecutable] -no_init -no_splash -exit -threads 1 $::leakage_script 2>@ stderr]
  unset ::env(LEAKAGE_POWER_ODB)
  if {![regexp {leakage_typical (\S+)} $output -> watts] || ![string is double -strict $watts]} {
    error "No typical leakage read from $database."
  }
  return $watts
}

# Standard cells by threshold flavor, taps and fill left out
proc leakage_flavors {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      error "Cell [$inst getName] is of no known flavor ([$master getName])."
    }
    dict incr counts $flavor
  }
  return $counts
}

# Endpoints below a floor in the current mode, as {key slack path}, where
# a floor already missed before the stage holds at that slack
proc leakage_endpoints {kind floor} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $floor -endpoint_path_count 1 \
      -group_path_count 1000000] {
    set slack [sta::time_sta_ui [$path_end slack]]
    lappend ends [list $kind/[get_full_name [$path_end pin]] $slack [$path_end path]]
  }
  return $ends
}

# Worst setup and hold slack of both modes, leaving the shift mode timed.
# Before the swaps, note the endpoints that already lie below a floor.
proc leakage_slacks {note} {
  set slacks {}
  foreach mode {func shift} {
    if {$mode eq "func"} {
      time_functional_mode
    } else {
      time_shift_mode
    }
    lappend slacks [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {!$note} {
      continue
    }
    foreach {kind floor} [list max $::setup_floor min $::hold_floor] {
      foreach end [leakage_endpoints $kind $floor] {
        lassign $end key slack
        dict set ::missed $mode/$key $slack
      }
    }
  }
  return $slacks
}

# Skew of core_clk over its flip-flops at both corners, without derates as
# the clock check measures it
proc leakage_skew {} {
  unset_timing_derate
  set ::balance_clock core_clk
  set ::balance_flops {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend ::balance_flops $pin
    }
  }
  return [lindex [balance_cost [balance_arrivals] 0.0] 1]
}

# Record the figures that the stage is judged by
proc leakage_figures {title typical} {
  set power [sta::design_power [sta::find_scene slow]]
  set slow_total [lindex $power 2]
  set slow_macros [lindex $power 18]
  set counts [leakage_flavors]
  set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  leakage_report [format "%s: leakage %.1f uW at TT, %.1f uW at SS (macros %.1f uW)" \
    $title [expr {$typical * 1e6}] [expr {$slow_total * 1e6}] [expr {$slow_macros * 1e6}]]
  leakage_report [format "%s: %d cells, SLVT %d, LVT %d, RVT %d, SLVT share %.1f%%" $title $cells \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] [expr {100.0 * [dict get $counts SL] / $cells}]]
  lassign [leakage_slacks [expr {$title eq "Before"}]] func_setup func_hold shift_setup shift_hold
  leakage_report [format "%s: func setup %.1f ps, func hold %.1f ps, shift setup %.1f ps, shift hold %.1f ps" \
    $title $func_setup $func_hold $shift_setup $shift_hold]
  leakage_report "$title: core_clk skew [leakage_skew]"
  return [list $func_setup $func_hold $shift_setup $shift_hold]
}

set missed {}
set before [leakage_figures "Before" [leakage_typical $::env(RESULTS_DIR)/5_4_repaired.odb]]
leakage_report "[dict size $missed] endpoints lie below the floors before the swaps and must not get worse."

# Find the clock cells by tracing each clock from its source through
# buffers, inverters and clock gates. A flip-flop's clock pin ends the
# trace; any other cell on a clock net belongs to the clock, the lockup
# latch included, and the clock balance owns it.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend queue [$term getNet]
    }
  }
}
set clock_nets {}
set clock_cells {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[$iterm isOutputSignal] || [dict exists $sinks $name/[[$iterm getMTerm] getName]]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set clock_cells $name 1
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set typed 0
set untraced {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr typed
    if {![dict exists $clock_nets [$net getName]]} {
      lappend untraced [$net getName]
    }
  }
}
leakage_report "Clock trace: [dict size $clock_cells] clock cells on [dict size $clock_nets] nets ($typed nets typed CLOCK)."
if {[dict size $clock_cells] == 0 || [llength $untraced] > 0} {
  error "The clock trace found no clock cells or missed nets typed CLOCK: [lrange $untraced 0 9]"
}

# Describe a master's layout: size, pins and obstructions. The threshold
# implant layers are left out, because they are what the flavors differ in.
proc leakage_layout {master} {
  set layout [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend layout [$mterm getName] [$mterm getSigType] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
      lappend layout [leakage_boxes [$mpin getGeometry]]
    }
  }
  lappend layout [leakage_boxes [$master getObstructions]]
  return $layout
}

proc leakage_boxes {boxes} {
  set shapes {}
  foreach box $boxes {
    if {[$box isVia]} {
      set layer [[$box getTechVia] getName]
    } elseif {[[$box getTechLayer] getType] eq "IMPLANT"} {
      continue
    } else {
      set layer [[$box getTechLayer] getName]
    }
    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Name the next slower flavor of a master that has the same layout, or
# nothing. SLVT goes to LVT and LVT to RVT.
set slower_masters {}
proc leakage_slower {master} {
  set name [$master getName]
  if {[dict exists $::slower_masters $name]} {
    return [dict get $::slower_masters $name]
  }
  set slower ""
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavor]} {
    set candidate [[ord::get_db] findMaster $stem[dict get {SL L L R} $flavor]]
    if {$candidate ne "NULL" && [llength [get_lib_cells */[$candidate getName]]] > 0
        && [leakage_layout $candidate] eq [leakage_layout $master]} {
      set slower [$candidate getName]
    } else {
      leakage_report "No swap for $name: its slower flavor is missing or differs in layout."
    }
  }
  dict set ::slower_masters $name $slower
  return $slower
}

# Collect the logic cells that can swap
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      || [dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  dict set candidates [$inst getName] 1
}
leakage_report "[dict size $candidates] logic cells can swap, [dict size $clock_cells] clock cells are kept."

# Worst setup slack through each open cell in the current mode, over its
# pins and both corners. A cell on no timed path gets no entry.
proc leakage_cell_slacks {open} {
  set slacks {}
  foreach pin [get_pins -of_objects [get_cells *]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {![dict exists $open $name]} {
      continue
    }
    set slack [sta::pin_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
      continue
    }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc leakage_swap {name master} {
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
}

# Cells of the batch on a path, or else on the nets that the path and its
# endpoint's cell touch, which reach it by their load and, for a flip-flop,
# through the clock leaf that it shares with the endpoint
proc leakage_path_cells {path batch} {
  set on_path {}
  set nets {}
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $batch $name]} {
      dict set on_path $name 1
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [$iterm getNet] 1
    }
  }
  if {[dict size $on_path] > 0} {
    return [dict keys $on_path]
  }
  set endpoint [sta::sta_to_db_pin [lindex [$path pins] 0]]
  if {$endpoint ne "NULL"} {
    foreach iterm [[$endpoint getInst] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  foreach net [dict keys $nets] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $batch $name]} {
        dict set on_path $name 1
      }
    }
  }
  return [dict keys $on_path]
}

# Undo swaps of the batch on paths that fell below a floor in the current
# mode. On each such path the half of the batch's cells with the least
# slack goes back first, and the check repeats until no path is below.
proc leakage_undo {mode} {
  upvar batch batch batch_slacks batch_slacks frozen frozen
  set undone 0
  while {1} {
    set failing 0
    set revert {}
    foreach {kind floor} [list max $::setup_floor min $::hold_floor] {
      foreach end [leakage_endpoints $kind $floor] {
        lassign $end key slack path
        if {[dict exists $::missed $mode/$key] && $slack >= [dict get $::missed $mode/$key] - 0.01} {
          continue
        }
        incr failing
        set ranked [lsort -real -index 1 [lmap name [leakage_path_cells $path $batch] {
          list $name [dict get $batch_slacks $name]
        }]]
        foreach item [lrange $ranked 0 [expr {max(0, [llength $ranked] / 2 - 1)}]] {
          dict set revert [lindex $item 0] 1
        }
      }
    }
    if {$failing == 0} {
      return $undone
    }
    if {[dict size $revert] == 0} {
      if {[dict size $batch] == 0} {
        error "$failing paths in the $mode mode lie below the floors with every swap of the batch undone."
      }
      utl::report "$failing paths in the $mode mode have no swap of the batch near them, undoing the batch."
      set revert $batch
    }
    foreach name [dict keys $revert] {
      leakage_swap $name [dict get $batch $name]
      dict unset batch $name
      dict set frozen $name 1
    }
    incr undone [dict size $revert]
  }
}

# Pins over their slew or capacitance limit, as the electrical check of
# sign-off reads them
proc leakage_electrical_pins {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*VIOLATED*" $line]} {
      dict set pins [lindex $line 0] 1
    }
  }
  return [dict keys $pins]
}

# Undo swaps of the batch on nets whose pins went over their slew or
# capacitance limit, because a slower flavor drives with slower edges
proc leakage_undo_electrical {} {
  upvar batch batch frozen frozen
  set undone 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set revert {}
    set new 0
    foreach name [leakage_electrical_pins] {
      if {[dict exists $::electrical_before $name]} {
        continue
      }
      incr new
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set cell [[$other getInst] getName]
        if {[dict exists $batch $cell]} {
          dict set revert $cell 1
        }
      }
    }
    if {$new == 0} {
      return $undone
    }
    if {[dict size $revert] == 0} {
      error "$new pins went over their slew or capacitance limit with no swap of the batch on their nets."
    }
    foreach name [dict keys $revert] {
      leakage_swap $name [dict get $batch $name]
      dict unset batch $name
      dict set frozen $name 1
    }
    incr undone [dict size $revert]
  }
  error "Pins stay over their slew or capacitance limit after four passes of undo."
}

# Note the pins already over a limit before the swaps
time_functional_mode
set ::electrical_before {}
foreach name [leakage_electrical_pins] {
  dict set ::electrical_before $name 1
}
leakage_report "Before: [dict size $::electrical_before] pins over their slew or capacitance limit"

# Swap in batches by slack. Each batch takes every cell whose worst setup
# slack in the functional mode lies a guard above the floor, one flavor
# slower, and the guard halves from batch to batch. The shift mode is
# checked after each batch; its setup has several nanoseconds to spare.
set frozen {}
set kept {}
set guard 320.0
for {set round 1} {1} {incr round} {
  time_functional_mode
  set open {}
  foreach name [dict keys $candidates] {
    if {![dict exists $frozen $name]} {
      dict set open $name 1
    }
  }
  set slacks [leakage_cell_slacks $open]
  set batch {}
  set batch_slacks {}
  foreach name [dict keys $open] {
    set slack [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : 1e9}]
    if {$slack < $setup_floor + $guard} {
      continue
    }
    set inst [$block findInst $name]
    set slower [leakage_slower [$inst getMaster]]
    if {$slower eq ""} {
      continue
    }
    dict set batch $name [[$inst getMaster] getName]
    dict set batch_slacks $name $slack
    leakage_swap $name $slower
  }
  set tried [dict size $batch]
  set undone 0
  if {$tried > 0} {
    set recheck 0
    while {1} {
      if {$recheck} {
        time_functional_mode
      }
      incr undone [leakage_undo func]
      time_shift_mode
      set shift_undone [leakage_undo shift]
      incr undone $shift_undone
      time_functional_mode
      set electrical_undone [leakage_undo_electrical]
      incr undone $electrical_undone
      if {$shift_undone == 0 && $electrical_undone == 0} {
        break
      }
      set recheck 1
    }
  }
  foreach name [dict keys $batch] {
    dict set kept $name 1
  }
  leakage_report [format "Round %d, guard %.1f ps: %d swaps tried, %d undone, %d min" \
    $round $guard $tried $undone [expr {([clock seconds] - $start) / 60}]]
  if {$guard > 2.0} {
    set guard [expr {$guard / 2.0}]
  } elseif {$tried == $undone} {
    break
  }
}

# Count the swaps by flavor
set moves {}
dict for {name -} $kept {
  set now [[[$block findInst $name] getMaster] getName]
  dict incr moves [lindex [split $now _] end]
}
leakage_report "Swapped [dict size $kept] cells, now [join [lmap {flavor count} $moves {format "%d %s" $count $flavor}] {, }]."

# Record the figures after the swaps, and check the worst slacks against
# the floors, or against the slack before the swaps where that was lower.
# The database takes the name that the final stage reads only once it
# passes, because the flow's run target hides the session's exit status.
set written $::env(RESULTS_DIR)/5_6_leakage.odb
orfs_write_db $written
set after [leakage_figures "After" [leakage_typical $written]]
foreach name {"func setup" "func hold" "shift setup" "shift hold"} old $before new $after {
  set floor [expr {[string match *setup $name] ? $setup_floor : $hold_floor}]
  if {$new < min($floor, $old) - 0.01} {
    error [format "The swaps left %s at %.1f ps, below %.1f ps." $name $new [expr {min($floor, $old)}]]
  }
}
time_functional_mode
set over [lmap name [leakage_electrical_pins] {expr {[dict exists $::electrical_before $name] ? [continue] : $name}}]
if {[llength $over]} {
  error "The swaps left [llength $over] pins over their slew or capacitance limit, first [lindex $over 0]."
}
leakage_report "After: no pin over its slew or capacitance limit that was not before"
file rename -force $written $::env(RESULTS_DIR)/5_route.odb
leakage_report [format "Leakage recovery took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
