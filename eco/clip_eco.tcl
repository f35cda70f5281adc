# Clip flag ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
set eco_directory [file dirname [file normalize [info script]]]
source [file join $eco_directory .. flow eco_route.tcl]
source $::env(ECO_CELLS)

set block [ord::get_db_block]
set database [ord::get_db]

# Index the registers by their RTL names, without the mapping suffix
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the released database"
  }
  return [dict get $::registers $name]
}

# Take a register's output net. Every flip-flop of the release is a scan
# flip-flop with QN alone, and synthesis keeps D true, so the net carries the
# register's value inverted.
proc register_output {name} {
  set inst [register $name]
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    error "register $name is a $master, not a scan flip-flop"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name has no QN net"
  }
  return $net
}

# Name the nets that the patch taps
set taps {}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set taps "rx_data_input_n\[$bit\]" [register_output "u_cancel.rx_data_input\\\[$bit\\\]"]
  dict set taps "queue_head_n\[$bit\]" [register_output "u_cancel.queue_head\\\[$bit\\\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set taps "gap_count_n\[$bit\]" [register_output "u_cancel.gap_count\\\[$bit\\\]"]
  dict set taps "gap_n\[$bit\]" [register_output "u_regs.gap\\\[$bit\\\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set taps "queue_count_n\[$bit\]" [register_output "u_cancel.queue_count\\\[$bit\\\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set taps "address_hold_n\[$bit\]" [register_output "u_reg_port.address_hold\\\[$bit\\\]"]
}
dict set taps rx_valid_input_n [register_output u_cancel.rx_valid_input]
dict set taps enable_n [register_output u_regs.enable]
dict set taps pairing_n [register_output u_cancel.pairing]
dict set taps armed_n [register_output u_cancel.armed]
dict set taps reset_pipe_n [register_output "core_reset_pipe\\\[1\\\]"]
dict set taps request_sync_n [register_output u_regs.u_request_sync.data_out]
dict set taps ack_flag_n [register_output u_regs.ack_flag]
dict set taps write_hold_n [register_output u_reg_port.write_hold]
dict set taps wdata_hold_4_n [register_output "u_reg_port.wdata_hold\\\[4\\\]"]

set read_hold [register "u_regs.read_hold\\\[4\\\]"]
set read_hold_d [$read_hold findITerm D]
dict set taps read_hold_4_next [$read_hold_d getNet]
set sibling [register "u_regs.sticky\\\[3\\\]"]
utl::report "Found [dict size $taps] nets to tap."

# Note the cells and guides, and open the incremental global route ahead of
# the first change, so that the router sees every new pin. The rerouted nets
# are kept below M6 by closing M6 and M7 to the global route. The detailed
# router reads the clock trunk's 160 nm wires on M6 and M7 back at the
# default width, so a net routed beside them can break their spacing, and it
# stops (DRT-0415) when the top routing layer is lowered on a routed block.
set cells [eco_note_cells]
set guides [eco_note_guides]
set_global_routing_layer_adjustment M6-M7 1.0
global_route -start_incremental
remove_fillers

# Add the sticky bit beside bit 3, on its clock leaf and scan enable
set sticky [odb::dbInst_create $block [$sibling getMaster] {u_regs.sticky\[4\]$_SDFF_PN0_}]
set sticky_next [odb::dbNet_create $block eco_clip_sticky_next]
set sticky_output [odb::dbNet_create $block eco_clip_sticky_n]
[$sticky findITerm D] connect $sticky_next
[$sticky findITerm QN] connect $sticky_output
foreach pin {CLK SE} {
  [$sticky findITerm $pin] connect [[$sibling findITerm $pin] getNet]
}
dict set taps clip_sticky_n $sticky_output
dict set taps clip_sticky_next $sticky_next
lassign [$sibling getLocation] x y
$sticky setOrient [$sibling getOrient]
$sticky setLocation $x $y
$sticky setPlacementStatus PLACED

# Stitch it into the chain after bit 3. The flip-flop that bit 3 fed moves to
# the new flip-flop's output.
set chain_net [[$sibling findITerm QN] getNet]
set successors {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend successors $iterm
  }
}
if {[llength $successors] != 1} {
  error "sticky bit 3 feeds [llength $successors] scan inputs, expected 1"
}
set successor [lindex $successors 0]
$successor disconnect
$successor connect $sticky_output
[$sticky findITerm SI] connect $chain_net
utl::report "Stitched [$sticky getName] between [$sibling getName] and [[$successor getInst] getName]."

# Give read data bit 4 its new D net
set read_hold_next [odb::dbNet_create $block eco_clip_read_hold_4_next]
$read_hold_d disconnect
$read_hold_d connect $read_hold_next
dict set taps read_hold_4_next_eco $read_hold_next

# Add the patch cells and their nets
set added [list $sticky]
set wires {}
foreach entry $clip_cells {
  lassign $entry name master_name pins
  set master [$database findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin connection} $pins {
    lassign $connection kind label
    if {$kind eq "port"} {
      if {![dict exists $taps $label]} {
        error "patch port $label has no net"
      }
      set net [dict get $taps $label]
    } else {
      if {![dict exists $wires $label]} {
        dict set wires $label [odb::dbNet_create $block eco_clip_net_$label]
      }
      set net [dict get $wires $label]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend added $inst
}
utl::report "Added [llength $added] cells and [expr {[dict size $wires] + 3}] nets."

# Place each patch cell at the mean of the pins it connects, a few rounds
# over, starting from the sticky bit. A tapped net pulls only through its
# driver, so the patch sits by the registers it reads rather than among
# their loads.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set patch {}
foreach inst $added {
  dict set patch $inst 1
}
set new_nets {}
foreach net [concat [dict values $wires] [list $sticky_next $sticky_output $read_hold_next]] {
  dict set new_nets $net 1
}
foreach inst [lrange $added 1 end] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst [lrange $added 1 end] {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {![dict exists $new_nets $net] && ![dict exists $patch [$other getInst]] && ![$other isOutputSignal]} {
          continue
        }
        if {[$other getInst] ne $inst} {
          lassign [pin_point $other] px py
          incr sum_x $px
          incr sum_y $py
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Move each cell to the nearest free sites with no other net's metal on M1,
# V1 or M2 above them. A cell dropped under another net's M2 wire can only
# be reached by moving that wire, which the router then does.
set rows {}
set row_base 1000000000
foreach row [$block getRows] {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
  set row_height [[$row getBBox] dy]
  set site [[$row getSite] getWidth]
  set site_origin [expr {[[$row getBBox] xMin] % $site}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $rows]] + 1}]

proc row_index {y} {
  expr {($y - $::row_base) / $::row_height}
}

# Mark a box as taken in every row it covers
proc take {kind x0 y0 x1 y1} {
  for {set index [row_index $y0]} {$index <= [row_index [expr {$y1 - 1}]]} {incr index} {
    if {$index >= 0 && $index < $::row_count} {
      lappend ::taken($kind,$index) [list $x0 $x1]
    }
  }
}

array set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $patch $inst] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  take cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [$via getName] ni {VIA12 VIA23}} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      take metal [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      incr shapes
    }
  }
}
utl::report "Noted $shapes wire shapes on M1, V1 and M2."

proc is_free {index x0 x1 margin} {
  if {![dict exists $::rows $index]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::rows $index] {
    if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[info exists ::taken(cell,$index)]} {
    foreach span $::taken(cell,$index) {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        return 0
      }
    }
  }
  if {[info exists ::taken(metal,$index)]} {
    foreach span $::taken(metal,$index) {
      if {[lindex $span 0] < $x1 + $margin && [lindex $span 1] > $x0 - $margin} {
        return 0
      }
    }
  }
  return 1
}

# Search outward from the cell's point, row by row, for the nearest clear
# stretch, and take it
proc place_clear {inst} {
  lassign [$inst getLocation] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set rows_high [expr {$height / $::row_height}]
  set center [row_index $target_y]
  set start [expr {$::site_origin + (($target_x - $::site_origin) / $::site) * $::site}]
  set best {}
  for {set reach 0} {$reach < $::row_count} {incr reach} {
    foreach index [lsort -unique [list [expr {$center - $reach}] [expr {$center + $reach}]]] {
      if {![dict exists $::rows $index]} {
        continue
      }
      set y [expr {$::row_base + $index * $::row_height}]
      set dy [expr {abs($y - $target_y)}]
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }
      for {set step 0} {$step * $::site < 40000} {incr step} {
        if {$best ne "" && $step * $::site + $dy >= [lindex $best 0]} {
          break
        }
        foreach x [lsort -unique [list [expr {$start - $step * $::site}] [expr {$start + $step * $::site}]]] {
          set clear 1
          for {set row 0} {$row < $rows_high} {incr row} {
            if {![is_free [expr {$index + $row}] $x [expr {$x + $width}] 108]} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set cost [expr {abs($x - $target_x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y [lindex [dict get $::rows $index] 0 2]]
            }
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 0] <= $reach * $::row_height} {
      break
    }
  }
  if {$best eq ""} {
    error "no clear sites for [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  take cell $x $y [expr {$x + $width}] [expr {$y + $height}]
  return $cost
}

set moved 0
foreach inst $added {
  incr moved [place_clear $inst]
}
utl::report [format "Placed %d cells on clear sites, %.1f um from their points in all." [llength $added] [expr {$moved / 1000.0}]]

# Legalize the new cells alone, then time them before routing
eco_legalize [eco_changed_cells $cells]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Route the changed nets and keep every other wire
set arguments [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
set rerouted [eco_reroute [eco_changed_cells $cells] $guides $arguments]
if {![design_is_routed]} {
  error "Nets were left unrouted by the ECO route."
}
set_global_routing_layer_adjustment M6-M7 0.25

# List the rerouted nets, and for the clock comparison every net that may
# change but a clock net
set channel [open $::env(RESULTS_DIR)/5_3_eco_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
set channel [open $::env(RESULTS_DIR)/5_3_eco_signal_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {CLOCK POWER GROUND}} {
    puts $channel [$net getName]
  }
}
puts $channel [join $rerouted \n]
close $channel

# Fill the rows again and write the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
