# Incremental route of the routed repair

# Note each cell's master, location and orientation
proc eco_note_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Find the cells added, resized or moved since the note. Filler cells are
# left out, because the stage takes them off and places them again.
proc eco_changed_cells {cells} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      lappend changed $name
    }
  }
  return $changed
}

# Legalize the changed cells alone. Every other cell is locked meanwhile and
# set back to its own status afterwards.
proc eco_legalize {changed} {
  set block [ord::get_db_block]
  set free {}
  foreach name $changed {
    dict set free $name 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Find the signal nets on the pins of the named cells
proc eco_cell_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Describe a net's guides
proc eco_net_guides {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  return [lsort $boxes]
}

# Note the guides of every routed signal net
proc eco_note_guides {} {
  set guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    dict set guides [$net getName] [eco_net_guides $net]
  }
  return $guides
}

# Put the noted guides back on every net outside the reroute, so that the
# router meets each kept wire inside the guides it was routed in
proc eco_restore_guides {guides reroute} {
  set block [ord::get_db_block]
  set skip {}
  foreach name $reroute {
    dict set skip $name 1
  }
  set restored 0
  dict for {name boxes} $guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $skip $name]} {
      continue
    }
    if {[eco_net_guides $net] eq $boxes} {
      continue
    }
    $net clearGuides
    foreach box $boxes {
      lassign $box layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    incr restored
  }
  return $restored
}

# Take the wires off the named nets
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Name the nets of the pins that the router reports without access point
proc eco_pins_without_access {log} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $log \n] {
    if {![regexp {DRT-1231\].*Pin (\S+) does not have access point} $line -> pin]} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  return [dict keys $nets]
}

# Reroute the nets of the changed cells and keep every other wire. The
# incremental global route must have been started before the change. It
# routes the new and changed nets, and any guide that it moves on another
# net is put back. A net that the detailed router finds without pin access
# (DRT-1231) loses its wire too, and the route runs again.
proc eco_reroute {changed guides route_arguments} {
  set nets [eco_cell_nets $changed]
  utl::report "Rerouting [llength $nets] nets of [llength $changed] changed cells."
  eco_destroy_wires $nets
  global_route -end_incremental
  set restored [eco_restore_guides $guides $nets]
  utl::report "Guides put back on $restored nets outside the reroute."

  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable route_log [list detailed_route {*}$route_arguments]} message]
    if {!$failed} {
      break
    }
    set blocked [eco_pins_without_access $route_log]
    if {$attempt > 2 || [llength $blocked] == 0} {
      error "Detailed route of the changed nets stopped: $message"
    }
    utl::report "Rerouting [llength $blocked] more nets without pin access: [join $blocked {, }]"
    eco_destroy_wires $blocked
    lappend nets {*}$blocked
  }
  return $nets
}
