# Routed clock balance

# The tree stage balances the clocks on placement parasitics, which rate
# every clock wire as M5. Routed, core_clk's inner nets run on M6 and M7 and
# its east half comes out early. These procedures balance each clock's
# flip-flops again on the extracted parasitics by changing the threshold
# voltage of clock cells. ASAP7's SLVT, LVT and RVT cells share one layout
# and differ only in their implant layers, so a swap leaves every wire and
# pin in place.

# Rising arrivals of the balanced clock at a pin, latest per corner
proc balance_pin_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock] || $clock ne $::balance_clock} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Arrivals of every flip-flop of the clock, as {corner {time pin ...}}
proc balance_arrivals {} {
  sta::worst_slack_cmd max
  set result {}
  foreach pin $::balance_flops {
    dict for {corner time} [balance_pin_arrivals $pin] {
      dict lappend result $corner $time $pin
    }
  }
  return $result
}

# Skew per corner, the worst of them, and how far the flip-flops lie ahead of
# a window of the goal's width below each corner's latest arrival, summed
proc balance_cost {arrivals goal} {
  set worst 0.0
  set excess 0.0
  set line {}
  dict for {corner pairs} $arrivals {
    set times {}
    foreach {time pin} $pairs {
      lappend times $time
    }
    set late [tcl::mathfunc::max {*}$times]
    set skew [expr {$late - [tcl::mathfunc::min {*}$times]}]
    set worst [expr {max($worst, $skew)}]
    foreach time $times {
      set excess [expr {$excess + max(0.0, $late - $goal - $time)}]
    }
    lappend line [format "%s %.1f ps" $corner $skew]
  }
  return [list $worst [join $line ", "] $excess]
}

# Whether one cost is better than another: a lower worst skew, or the same
# skew with less of the spread outside the window
proc balance_better {new old} {
  lassign $new new_worst - new_excess
  lassign $old old_worst - old_excess
  if {$new_worst < $old_worst - 0.05} {
    return 1
  }
  expr {$new_worst <= $old_worst + 0.01 && $new_excess < $old_excess - 0.5}
}

# Leaves of the earliest flip-flops of a corner, earliest first
proc balance_early_leaves {arrivals corner count} {
  set leaves {}
  foreach {time pin} [lsort -real -stride 2 -index 0 [dict get $arrivals $corner]] {
    set leaf [lindex [balance_clock_path $pin] 0]
    if {$leaf ne "" && $leaf ni $leaves} {
      lappend leaves $leaf
      if {[llength $leaves] == $count} {
        break
      }
    }
  }
  return $leaves
}

# Pin at one end of the arrivals of a corner
proc balance_end_pin {arrivals corner end} {
  set best ""
  set best_time 0.0
  foreach {time pin} [dict get $arrivals $corner] {
    if {$best eq "" || ($end eq "early" && $time < $best_time) || ($end eq "late" && $time > $best_time)} {
      set best $pin
      set best_time $time
    }
  }
  return $best
}

# Clock cells from a flip-flop's clock pin back to the port, nearest first
proc balance_clock_path {pin} {
  balance_path_from_net [[sta::sta_to_db_pin $pin] getNet]
}

# Clock cells above a clock cell, nearest first
proc balance_parents {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  if {$input eq "NULL"} {
    return {}
  }
  balance_path_from_net [$input getNet]
}

# Driving clock cells from a net back to the port, nearest first
proc balance_path_from_net {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# Master one threshold step slower or faster, or nothing at the end
proc balance_step {inst direction} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return [lindex [get_lib_cells */$stem[lindex $order $index]] 0]
}

# Timing graph instance of a database instance
proc balance_sta_inst {inst} {
  set found [sta::find_instance [$inst getName]]
  if {$found eq "NULL" || $found eq ""} {
    utl::error FLW 961 "Clock balance cannot find [$inst getName] in the timing graph."
  }
  return $found
}

# Cost after swapping a cell to a master. The swap is undone.
proc balance_try {inst master goal} {
  set old [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  replace_cell [balance_sta_inst $inst] $master
  set cost [balance_cost [balance_arrivals] $goal]
  replace_cell [balance_sta_inst $inst] $old
  return $cost
}

# Balance a clock's flip-flops to a skew goal. Each round tries one
# threshold step slower on the cells above the earliest flip-flops at both
# corners, and one step faster on those above the latest, and keeps the swap
# that helps most.
proc balance_clock {clock goal report} {
  set ::balance_clock $clock
  set ::balance_flops {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend ::balance_flops $pin
    }
  }
  set arrivals [balance_arrivals]
  if {[llength $::balance_flops] == 0 || [dict size $arrivals] != 2} {
    utl::error FLW 960 "Clock balance found no $clock arrivals at both corners."
  }
  set cost [balance_cost $arrivals $goal]
  set channel [open $report a]
  puts $channel "$clock before: [lindex $cost 1] over [llength $::balance_flops] flip-flops"
  utl::report "Clock balance of $clock before: [lindex $cost 1]"
  set swaps 0
  for {set round 0} {$round < 40 && [lindex $cost 0] > $goal} {incr round} {

    # Collect the candidates: the cells above the early flip-flops that do
    # not also clock the latest one, and the other way round
    set candidates {}
    dict for {corner pairs} $arrivals {
      set late_path [balance_clock_path [balance_end_pin $arrivals $corner late]]
      set early_path [balance_clock_path [balance_end_pin $arrivals $corner early]]
      foreach leaf [balance_early_leaves $arrivals $corner 3] {
        foreach inst [concat [list $leaf] [balance_parents $leaf]] {
          if {$inst in $late_path} {
            break
          }
          if {[list $inst slower] ni $candidates} {
            lappend candidates [list $inst slower]
          }
        }
      }
      foreach inst $late_path {
        if {$inst in $early_path} {
          break
        }
        if {[list $inst faster] ni $candidates} {
          lappend candidates [list $inst faster]
        }
      }
    }

    # Keep the best swap
    set best_cost $cost
    set best {}
    foreach candidate $candidates {
      lassign $candidate inst direction
      set master [balance_step $inst $direction]
      if {$master eq ""} {
        continue
      }
      set new_cost [balance_try $inst $master $goal]
      if {[balance_better $new_cost $best_cost]} {
        set best_cost $new_cost
        set best [list $inst $master]
      }
    }
    if {$best eq {}} {
      break
    }
    lassign $best inst master
    set old [[$inst getMaster] getName]
    replace_cell [balance_sta_inst $inst] $master
    set arrivals [balance_arrivals]
    set cost [balance_cost $arrivals $goal]
    incr swaps
    set text [format "%s %s -> %s: %s" [$inst getName] $old [get_name $master] [lindex $cost 1]]
    puts $channel "  $text"
    utl::report "Clock balance of $clock: $text"
  }
  puts $channel "$clock after: [lindex $cost 1], $swaps swaps"
  close $channel
  utl::report "Clock balance of $clock after: [lindex $cost 1], $swaps swaps"
  return [list [lindex $cost 0] $swaps]
}
