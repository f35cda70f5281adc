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

# List a wire's opcodes and operands
proc eco_wire_codes {wire} {
  set codes {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return $codes
}

# Decode a wire into steps that the encoder can replay
proc eco_wire_steps {wire} {
  # The decoder returns a patch rectangle only through output arguments,
  # so its four corners are read from the raw operands, in order
  set rectangles {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      set rectangle {}
      for {set offset 0} {$offset < 4} {incr offset} {
        lappend rectangle [$wire getData [expr {$index + $offset}]]
      }
      lappend rectangles $rectangle
    }
  }

  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $paths} {
      set junction [expr {$opcode == $odb::dbWireDecoder_PATH ? -1 : [$decoder getJunctionValue]}]
      set rule NULL
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set rule [$decoder getRule]
      }
      lappend steps [list path $opcode [$decoder getLayer] $junction $rule]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set rectangles [lassign $rectangles rectangle]
      lappend steps [list rectangle {*}$rectangle]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lappend steps [list iterm [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lappend steps [list bterm [$decoder getBTerm]]
    } else {
      error "wire of [[$wire getNet] getName] has opcode $opcode, which the hold cannot code again"
    }
  }
  $decoder -delete
  return $steps
}

# Encode the steps as the net's new wire, every path of the given type
proc eco_encode_wire {net steps type} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        lassign $step - opcode layer junction rule
        set rule_argument [expr {$rule eq "NULL" ? {} : [list $rule]}]
        if {$opcode == $odb::dbWireDecoder_PATH} {
          $encoder newPath $layer $type {*}$rule_argument
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
          $encoder newPath [dict get $junctions $junction] $type {*}$rule_argument
        } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
          $encoder newPathShort [dict get $junctions $junction] $layer $type {*}$rule_argument
        } else {
          $encoder newPathVirtualWire [dict get $junctions $junction] $layer $type {*}$rule_argument
        }
      }
      point {
        dict set junctions [lindex $step 1] [$encoder addPoint {*}[lrange $step 2 end]]
      }
      via {
        dict set junctions [lindex $step 1] [$encoder addVia [lindex $step 2]]
      }
      tech_via {
        dict set junctions [lindex $step 1] [$encoder addTechVia [lindex $step 2]]
      }
      rectangle {
        $encoder addRect {*}[lrange $step 1 end]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
  $encoder -delete
}

# Whether two coded wires differ in nothing but the wire type of their
# paths (PATH, SHORT, JUNCTION and VWIRE keep the type in the top three
# bits of the opcode)
proc eco_same_but_type {old new} {
  if {[llength $old] != [llength $new]} {
    return 0
  }
  foreach {old_opcode old_data} $old {new_opcode new_data} $new {
    if {$old_data != $new_data} {
      return 0
    }
    if {$old_opcode != $new_opcode
        && (($old_opcode & 0x1f) != ($new_opcode & 0x1f) || ($old_opcode & 0x1f) ni {0 1 2 13})} {
      return 0
    }
  }
  return 1
}

# Code the named nets' wires again with the given wire type, check that
# nothing else in their coding changed, and count them
proc eco_set_wire_type {names type} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set before [eco_wire_codes $wire]
    set steps [eco_wire_steps $wire]
    odb::dbWire_destroy $wire
    eco_encode_wire $net $steps $type
    if {![eco_same_but_type $before [eco_wire_codes [$net getWire]]]} {
      error "Coding the wire of $name as $type changed more than its type."
    }
    incr count
  }
  return $count
}

# Whether a wire has a path coded FIXED
proc eco_wire_fixed {wire} {
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 0x1f) in {0 1 2 13} && ($opcode & 0xe0) == 0x40} {
      return 1
    }
  }
  return 0
}

# Count the signal nets whose wire has a FIXED path
proc eco_count_fixed {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
      incr count [eco_wire_fixed $wire]
    }
  }
  return $count
}

# Read the markers that the detailed router left after its last iteration
proc eco_route_markers {log} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "The detailed route log gives no count of markers."
  }
  return [lindex $counts end]
}

# Reroute the nets of the changed cells and keep every other wire. The
# incremental global route must have been started before the change. It
# routes the new and changed nets, and any guide that it moves on another
# net is put back. A net that the detailed router finds without pin access
# (DRT-1231) loses its wire too, and the route runs again.
proc eco_reroute {changed guides route_arguments} {
  set block [ord::get_db_block]
  set nets [eco_cell_nets $changed]
  utl::report "Rerouting [llength $nets] nets of [llength $changed] changed cells."
  eco_destroy_wires $nets
  global_route -end_incremental
  set restored [eco_restore_guides $guides $nets]
  utl::report "Guides put back on $restored nets outside the reroute."

  # Hold every other routed wire by coding its paths as FIXED. The detailed
  # router takes such a net as fixed and never rips it up, so it clears its
  # markers by moving the rerouted nets alone.
  set already_fixed [eco_count_fixed]
  set skip {}
  foreach name $nets {
    dict set skip $name 1
  }
  set held {}
  set codes {}
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL" || [dict exists $skip $name]
        || [eco_wire_fixed $wire]} {
      continue
    }
    lappend held $name
    dict set codes $name [eco_wire_codes $wire]
  }
  set count [eco_set_wire_type $held FIXED]
  set fixed [eco_count_fixed]
  utl::report "Held $count wires as FIXED, $fixed nets now coded FIXED ($already_fixed before)."
  if {$count != [llength $held] || $fixed != $already_fixed + $count} {
    error "Holding [llength $held] wires coded $count of them, and $fixed nets are FIXED."
  }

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
    foreach name $blocked {
      if {[set index [lsearch -exact $held $name]] >= 0} {
        set held [lreplace $held $index $index]
        dict unset codes $name
      }
    }
    lappend nets {*}$blocked
  }

  # Stop on markers that the route left, because a held net cannot move
  # to clear them
  set markers [eco_route_markers $route_log]
  utl::report "Detailed route left $markers markers."
  if {$markers > 0} {
    error "The detailed route of the changed nets left $markers markers."
  }

  # Code the held wires as ROUTED again and check that none moved
  set count [eco_set_wire_type $held ROUTED]
  set fixed [eco_count_fixed]
  utl::report "Set $count held wires back to ROUTED, $fixed nets still coded FIXED."
  if {$count != [llength $held] || $fixed != $already_fixed} {
    error "Releasing [llength $held] held wires coded $count of them, and $fixed nets stay FIXED."
  }
  set moved {}
  foreach name $held {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [eco_wire_codes $wire] ne [dict get $codes $name]} {
      lappend moved $name
    }
  }
  utl::report "[llength $moved] held wires differ after the route."
  if {[llength $moved] > 0} {
    error "The detailed route changed held wires: [join [lrange $moved 0 19] {, }]"
  }
  return $nets
}
