# Electrical check on the global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/5_1_grt_electrical_$corner.rpt
set wire_ratio $::env(GRT_WIRE_SLEW_RATIO_[string toupper $corner])
set capacitance_ratio $::env(GRT_CAPACITANCE_RATIO)
set count $::env(GRT_CHECK_COUNT)

proc fail {message} {
  puts "grt electrical: FAIL ($message)"
  exit 1
}

# Read the pins of one check in order of slack as {pin limit value}
proc check_rows {check} {
  global count
  sta::redirect_string_begin
  report_check_types -$check -verbose -max_count $count -no_line_splits
  set text [sta::redirect_string_end]
  set rows {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+) } $line -> pin]} {
      set limit ""
      set value ""
    } elseif {[regexp {^max (?:slew|capacitance)\s+(-?[0-9.]+)$} $line -> number]} {
      set limit $number
    } elseif {[regexp {^(?:slew|capacitance)\s+(-?[0-9.]+)$} $line -> number]} {
      set value $number
    } elseif {[regexp {^Slack\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $line]} {
      if {$pin eq "" || $limit eq "" || $value eq ""} {
        fail "cannot read the $check row of $pin"
      }
      lappend rows [list $pin $limit $value]
      set pin ""
    }
  }
  set blocks [regexp -all -line {^Pin } $text]
  if {![llength $rows] || [llength $rows] != $blocks} {
    fail "read [llength $rows] of $blocks $check rows in report_check_types"
  }
  return $rows
}

# Time the global route's parasitics at this corner
set ::clock_tree_built 1
estimate_parasitics -global_routing
set channel [open $report w]
set flagged 0

# Scale each load's slew along its wire by the routed to global-route ratio
# The global route's estimate held the 112-load read select of run R17 at
# 223 ps where the routed wire gave 321 ps at SS and 342 ps at FF, while nets
# whose slew comes from their driver kept it once routed. So only the part
# that the wire adds past the driver's output is scaled.
set rows [check_rows max_slew]
set candidates 0
foreach row $rows {
  lassign $row pin limit value
  if {$value * $wire_ratio <= $limit} continue
  incr candidates
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    set driver_slew 0.0
  } else {
    set driver_slew [get_property $driver slew_max]
  }
  set estimate [expr {$driver_slew + $wire_ratio * ($value - $driver_slew)}]
  if {$estimate > $limit} {
    incr flagged
    set line [format "max_slew %s %s limit %s global route %s driver %.2f routed estimate %.2f" \
      $corner $pin $limit $value $driver_slew $estimate]
    puts $channel $line
    if {$flagged <= 20} {
      puts "grt electrical: $line"
    }
  }
}
lassign [lindex $rows end] pin limit value
if {$value * $wire_ratio > $limit} {
  fail "the last of [llength $rows] slew rows can still be flagged, raise GRT_CHECK_COUNT"
}
puts [format "grt electrical: max_slew at %s, %d pins read, %d scaled, wire ratio %.3f" \
  $corner [llength $rows] $candidates $wire_ratio]

# Hold each driver's load under its limit with the capacitance margin
set rows [check_rows max_capacitance]
foreach row $rows {
  lassign $row pin limit value
  if {$value * $capacitance_ratio > $limit} {
    incr flagged
    set line [format "max_capacitance %s %s limit %s global route %s" $corner $pin $limit $value]
    puts $channel $line
    if {$flagged <= 20} {
      puts "grt electrical: $line"
    }
  }
}
lassign [lindex $rows end] pin limit value
if {$value * $capacitance_ratio > $limit} {
  fail "the last of [llength $rows] capacitance rows can still be flagged, raise GRT_CHECK_COUNT"
}
puts [format "grt electrical: max_capacitance at %s, %d pins read, ratio %.3f" \
  $corner [llength $rows] $capacitance_ratio]
close $channel

if {$flagged} {
  fail "$flagged pins would pass their Liberty limit once routed at $corner, listed in $report"
}
puts "grt electrical: PASS at $corner"

# Leave the sign of success, since ORFS's run target hides the exit status
set channel [open $::env(RESULTS_DIR)/5_1_grt_electrical_$corner.pass w]
puts $channel "[llength $rows] capacitance rows, no pin flagged"
close $channel
