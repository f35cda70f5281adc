# TXLC hand-off views

set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

proc fail {message} {
  puts "views: FAIL ($message)"
  exit 1
}

# Check that every driver with a load has parasitics
# read_spef only warns about nets that it cannot find. Drivers without a load
# (unread inputs, the tree's dummy loads, unused macro outputs) have no net.
proc check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    fail "cannot read report_parasitic_annotation"
  }
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        lappend missing $name
        break
      }
    }
    $edges finish
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers have no parasitics from $spef, [lrange $missing 0 4]"
  }
}

# Check the inputs
# A view timed on placement estimates would look like a routed one, so a
# missing SPEF stops the target instead of falling back.
foreach name {VIEW_ODB VIEW_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name does not name a file"
  }
}

# Read one corner's libraries and the final layout
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
puts "views: reading $::env(VIEW_SPEF) at $corner"
read_spef $::env(VIEW_SPEF)
check_annotation $::env(VIEW_SPEF)

# Define the clocks alone
# The views carry no port budgets, uncertainty, derates or driving cells, which
# the top applies itself. A driving cell on a clock port would be counted into
# every arc of the model.
switch -- $mode {
  func {
    create_clock -name core_clk -period 941.176 [get_ports core_clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set view $corner
  }
  shift {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
    # Hold scan enable at the scan flip-flops' SE pins, as the shift SDC
    # does. OpenSTA passes no clock edge through an ASAP7 ICG whose test
    # enable is held at 1, so a case on the port would drop every arc that
    # starts or ends behind a clock gate (chain 7 of run R17).
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && lib_pin_name == SE"]
    set_case_analysis 1 [get_ports test_mode]
    set view shift_$corner
  }
  default {
    fail "unknown mode $mode"
  }
}
set_propagated_clock [all_clocks]

# Give the inputs the slews of the sign-off drivers
# handoff_sdc.tcl measures them under constraints/func.sdc. At zero slew the
# clock roots and the first stages behind the data ports were fast, and the
# model's clock-to-output came out up to 9 ps short at SS.
set slews $out/work/input_slew_$corner.tcl
if {![file isfile $slews]} {
  fail "$slews does not exist, run flow/handoff_sdc.tcl first"
}
source $slews

# Write the timing model of this corner and mode
set model $out/txlc_$view.lib
write_timing_model -library_name txlc_$view $model
if {![file isfile $model]} {
  fail "write_timing_model wrote no $model"
}
puts "views: wrote $model"

# Measure late and early clock-to-output at every load of the model
# write_timing_model builds each output arc from the late path alone.
# early_model.py writes the early model from these arrivals, which are taken
# at the same input slews and without derates, at each load of the tables.
set channel [open $model]
set text [read $channel]
close $channel
set loads {}
foreach {match index} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
  lappend loads {*}[split [string map {" " ""} $index] ,]
}
set loads [lsort -real -unique $loads]
if {![llength $loads]} {
  fail "no load index in $model"
}
set arrivals $out/work/output_arrival_$view.txt
set channel [open $arrivals w]
puts $channel "port load edge late_start late early_start early late_slew early_slew"
foreach load $loads {
  set_load $load [all_outputs]
  sta::find_timing
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set row [list [get_full_name $port] $load $edge]
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL" || $path eq ""} {
          lappend row none none
        } else {
          lappend row [get_full_name [lindex [$path pins] end]] [sta::time_sta_ui [$path arrival]]
        }
      }
      lappend row [get_property $port slew_max_$edge] [get_property $port slew_min_$edge]
      puts $channel [join $row " "]
    }
  }
}
close $channel
puts "views: measured [llength [all_outputs]] outputs at [llength $loads] loads into $arrivals"

# Write the corner-free views once, with the slow corner
if {$corner ne "ss" || $mode ne "func"} {
  exit 0
}
write_abstract_lef -bloat_occupied_layers $out/txlc.lef
puts "views: wrote $out/txlc.lef"

# Write the pin order from the routed pins
# Offsets are the pin centres in um from the lower left corner of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "[$bterm getName] has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    fail "[$bterm getName] does not touch the die edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  lappend rows [list [$bterm getName] $edge [[$box getTechLayer] getName] \
    [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
}
set csv [open $out/txlc_pins.csv w]
puts $csv "pin,edge,layer,x_um,y_um"
foreach row [lsort -index 0 -dictionary $rows] {
  puts $csv [join $row ,]
}
close $csv
puts "views: wrote [llength $rows] pins to $out/txlc_pins.csv"
