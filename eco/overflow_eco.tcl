# Overflow qualification ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
set eco_directory [file dirname [file normalize [info script]]]
source [file join $eco_directory .. flow eco_route.tcl]

set block [ord::get_db_block]

# Index the registers by their RTL names, without the mapping suffix
set registers {}
foreach inst [$block getInsts] {
  if {[regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the released database"
  }
  set inst [dict get $::registers $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "register $name is a [[$inst getMaster] getName], not a scan flip-flop"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Collect the registers in a net's fan-in cone, a few cells deep
proc cone_registers {net depth} {
  set found {}
  set inst [[driver $net] getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# Find the overflow term at STATUS bit 2. Synthesis gives the sticky bit's
# D input an OA21 of (overflow or kept bit) and not reset, so the overflow
# term is the OA21 input whose cone holds both queue count registers and
# not the sticky bit itself.
set sticky [register "u_regs.sticky\\\[2\\\]"]
set gate [[driver [[$sticky findITerm D] getNet]] getInst]
if {![string match OA21* [[$gate getMaster] getName]]} {
  error "STATUS bit 2's D input is driven by [[$gate getMaster] getName], not an OA21"
}
set count_registers [list [[register "u_cancel.queue_count\\\[0\\\]"] getName] \
  [[register "u_cancel.queue_count\\\[1\\\]"] getName]]
set overflow_pins {}
foreach pin {A1 A2} {
  set cone [cone_registers [[$gate findITerm $pin] getNet] 4]
  if {[$sticky getName] ni $cone && [lindex $count_registers 0] in $cone
      && [lindex $count_registers 1] in $cone} {
    lappend overflow_pins [$gate findITerm $pin]
  }
}
if {[llength $overflow_pins] != 1} {
  error "[llength $overflow_pins] inputs of [$gate getName] read the queue count alone"
}
set overflow_pin [lindex $overflow_pins 0]
set overflow_net [$overflow_pin getNet]
set enable [register u_regs.enable]
set enable_net [[$enable findITerm QN] getNet]

# Check the polarity of the enable net. The queue clears on reset, on
# ENABLE low or on an overflow, so the register's QN, which carries ENABLE
# inverted, meets the unqualified overflow term at the queue's clear gate.
set clear_gates {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal]} {
    continue
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $overflow_net} {
      lappend clear_gates [$inst getName]
    }
  }
}
if {[llength $clear_gates] == 0} {
  error "CTRL.ENABLE's QN net [$enable_net getName] meets the overflow term at no gate, so its polarity is unproven"
}
utl::report "Overflow term [$overflow_net getName] on [$gate getName]/[[$overflow_pin getMTerm] getName],\
  CTRL.ENABLE inverted on [$enable_net getName]."

# Take the nearest cluster to the three cells that has a free INVx2 and a
# free AND2x2. A free spare has every input on its cluster's tie nets and no
# load on its output.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_free {inst cluster} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match ${cluster}_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set target_x 0
set target_y 0
foreach inst [list $gate [[driver $overflow_net] getInst] $enable] {
  lassign [centre $inst] x y
  incr target_x $x
  incr target_y $y
}
set target_x [expr {$target_x / 3}]
set target_y [expr {$target_y / 3}]

set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ni {INVx2_ASAP7_75t_L AND2x2_ASAP7_75t_L} || ![is_free $inst $cluster]} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend candidates $cluster [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $master $inst]
}
set best {}
dict for {cluster spares} $candidates {
  set inverter [lsearch -inline -index 1 [lsort -integer -index 0 $spares] INVx2_ASAP7_75t_L]
  set and_gate [lsearch -inline -index 1 [lsort -integer -index 0 $spares] AND2x2_ASAP7_75t_L]
  if {$inverter eq "" || $and_gate eq ""} {
    continue
  }
  set cost [expr {[lindex $inverter 0] + [lindex $and_gate 0]}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $cluster [lindex $inverter 2] [lindex $and_gate 2]]
  }
}
if {$best eq ""} {
  error "no cluster has a free INVx2 and AND2x2"
}
lassign $best cost cluster inverter and_gate
utl::report [format "Using %s and %s, %.1f um in all from the cells' mean point." \
  [$inverter getName] [$and_gate getName] [expr {double($cost) / [$block getDbUnitsPerMicron]}]]

# Note the cells and guides, and open the incremental global route ahead of
# the change. M6 and M7 stay closed to the rerouted nets, as in the routed
# repair, because the detailed router reads the clock trunk's wide wires
# there back at the default width.
set cells [eco_note_cells]
set guides [eco_note_guides]
set_global_routing_layer_adjustment M6-M7 1.0
global_route -start_incremental

# Free the two spares from their ties. OpenDB refuses to disconnect a pin
# of a dont_touch net.
set tie_nets {}
foreach inst [list $inverter $and_gate] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${cluster}_tie_* [$net getName]]} {
      dict set tie_nets [$net getName] $net
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

# Qualify the overflow term with CTRL.ENABLE
set enable_true [odb::dbNet_create $block eco_overflow_enable]
set qualified [odb::dbNet_create $block eco_overflow_qualified]
[$inverter findITerm A] connect $enable_net
[$inverter findITerm Y] connect $enable_true
[$and_gate findITerm A] connect $overflow_net
[$and_gate findITerm B] connect $enable_true
[$and_gate findITerm Y] connect $qualified
$overflow_pin disconnect
$overflow_pin connect $qualified
utl::report "Connected [$gate getName]/[[$overflow_pin getMTerm] getName] to [$qualified getName]."

# No cell may have moved, been added or changed master
set changed [eco_changed_cells $cells]
if {[llength $changed] > 0} {
  error "The change moved or added cells: [join $changed {, }]"
}

# Keep every new wire under the 60 um split of placement, centre to centre
# along the routing directions: from each input's driver to the spare, and
# from the spare to each load
foreach spare [list $inverter $and_gate] {
  lassign [centre $spare] spare_x spare_y
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends [expr {[$iterm isOutputSignal] ? [lsearch -all -inline -not -exact [$net getITerms] $iterm] \
                      : [list [driver $net]]}]
    foreach other $ends {
      lassign [centre [$other getInst]] x y
      set reach [expr {double(abs($x - $spare_x) + abs($y - $spare_y)) / [$block getDbUnitsPerMicron]}]
      utl::report [format "%s/%s to %s: %.1f um" [$spare getName] [[$iterm getMTerm] getName] [[$other getInst] getName] $reach]
      if {$reach >= 60.0} {
        error [format "%s lies %.1f um from %s on net %s" [$spare getName] $reach [[$other getInst] getName] [$net getName]]
      }
    }
  }
}

# Route the spares' nets and the tie nets that they left. The tie nets lose
# their wires here, because eco_reroute finds nets through cells.
eco_destroy_wires [dict keys $tie_nets]
set arguments [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
set rerouted [eco_reroute [list [$inverter getName] [$and_gate getName]] $guides $arguments]
lappend rerouted {*}[dict keys $tie_nets]
if {![design_is_routed]} {
  error "Nets were left unrouted by the ECO route."
}
set_global_routing_layer_adjustment M6-M7 0.25

# Hold the used spares and their tie nets again, since a later change in
# metal can neither resize nor move them
foreach inst [list $inverter $and_gate] {
  $inst setDoNotTouch 1
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# Write the database, the rerouted nets and the used spares
set channel [open $::env(RESULTS_DIR)/5_3_eco_nets.txt w]
puts $channel [join [lsort -unique $rerouted] \n]
close $channel
set channel [open $::env(RESULTS_DIR)/5_3_eco_spares.txt w]
puts $channel [join [list [$inverter getName] [$and_gate getName]] \n]
close $channel
write_db $::env(RESULTS_DIR)/5_route.odb
utl::report "ECO wrote 5_route.odb with [llength [lsort -unique $rerouted]] rerouted nets."
