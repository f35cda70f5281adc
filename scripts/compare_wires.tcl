# Routed wire comparison

# Describe one net's wire, entry by entry. Via, pin and port operands are
# written as names, so that the two databases need not share object ids.
proc wire_signature {block net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "none"
  }
  set tech [[$block getDataBase] getTech]
  set signature [list [$net getWireType]]
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    set operand [$wire getData $index]
    switch [expr {$opcode & 0x1f}] {
      7 { set operand [[odb::dbVia_getVia $block $operand] getName] }
      8 { set operand [[odb::dbTechVia_getTechVia $tech $operand] getName] }
      9 {
        set iterm [odb::dbITerm_getITerm $block $operand]
        set operand [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      10 { set operand [[odb::dbBTerm_getBTerm $block $operand] getName] }
    }
    lappend signature $opcode $operand
  }
  return $signature
}

# Whether a net's wire has a path coded FIXED (PATH, SHORT, JUNCTION and
# VWIRE keep the wire type in the top three bits of the opcode)
proc wire_fixed {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 0x1f) in {0 1 2 13} && ($opcode & 0xe0) == 0x40} {
      return 1
    }
  }
  return 0
}

# List one net's wire shapes and vias with their boxes
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "none"
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# Merge one net's shapes and vias on each layer into rectangles. The
# extractor orders every wire again (odb::orderWires), which splits and
# joins segments without moving any metal, so the merged shapes are what
# is compared.
proc wire_geometry {net} {
  set layers {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    set box [odb::newSetFromRect $x0 $y0 $x1 $y1]
    if {[dict exists $layers $layer]} {
      set merged [odb::orSet [dict get $layers $layer] $box]
      odb::destroySet [dict get $layers $layer]
      odb::destroySet $box
      set box $merged
    }
    dict set layers $layer $box
  }
  set geometry {}
  foreach layer [lsort [dict keys $layers]] {
    set rectangles {}
    foreach rect [odb::getRectangles [dict get $layers $layer]] {
      lappend rectangles [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    odb::destroySet [dict get $layers $layer]
    lappend geometry $layer [lsort $rectangles]
  }
  return $geometry
}

# Read a database into a session of its own and describe every signal net
proc read_wires {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no block in $path"
  }
  set block [$chip getBlock]
  set wires {}
  set types {}
  set fixed {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    dict set wires [$net getName] [wire_signature $block $net]
    dict set types [$net getName] $type
    if {[wire_fixed $net]} {
      dict set fixed [$net getName] 1
    }
  }
  return [list $wires $types $block $fixed]
}

proc main {} {
  foreach variable {WIRES_BEFORE WIRES_AFTER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }

  # Read the list of nets that may change
  set expected {}
  if {[info exists ::env(WIRES_EXPECTED)] && $::env(WIRES_EXPECTED) ne ""} {
    set channel [open $::env(WIRES_EXPECTED)]
    foreach line [split [read $channel] \n] {
      set name [string trim $line]
      if {$name ne ""} {
        dict set expected $name 1
      }
    }
    close $channel
  }
  puts "compare_wires: [dict size $expected] nets expected to change"

  # Describe both databases
  puts "compare_wires: reading $::env(WIRES_BEFORE)"
  lassign [read_wires $::env(WIRES_BEFORE)] before types before_block before_fixed
  puts "compare_wires: [dict size $before] signal nets"
  puts "compare_wires: reading $::env(WIRES_AFTER)"
  lassign [read_wires $::env(WIRES_AFTER)] after after_types after_block after_fixed
  puts "compare_wires: [dict size $after] signal nets"

  # Compare net by net, new and removed nets included
  set same 0
  set clock_nets 0
  set clock_same 0
  set unrouted {}
  set recoded {}
  set differ_expected {}
  set differ_unexpected {}
  set names [lsort -unique [concat [dict keys $before] [dict keys $after]]]
  foreach name $names {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "absent"}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : "absent"}]
    set clock [expr {([dict exists $types $name] && [dict get $types $name] eq "CLOCK")
      || ([dict exists $after_types $name] && [dict get $after_types $name] eq "CLOCK")}]
    incr clock_nets $clock
    if {$old ne "none" && $new eq "none"} {
      lappend unrouted $name
    }
    # A net that the router or the extractor wrote again with the same
    # metal and vias, but coded differently (the trunk's rule on each
    # segment, or segments split and joined), counts as unchanged
    if {$old ne $new && $old ni {none absent} && $new ni {none absent}
        && [wire_geometry [$before_block findNet $name]] eq [wire_geometry [$after_block findNet $name]]} {
      lappend recoded $name
      set new $old
    }
    if {$old eq $new} {
      incr same
      incr clock_same $clock
    } elseif {[dict exists $expected $name]} {
      lappend differ_expected $name
    } else {
      lappend differ_unexpected $name
    }
  }

  # Report
  foreach name $differ_expected {
    puts "expected:   $name"
  }
  foreach name $differ_unexpected {
    puts "UNEXPECTED: $name"
  }
  foreach name $unrouted {
    puts "unrouted:   $name"
  }
  # A wire left FIXED by a stage that held it would keep the router off it
  # in every later route
  set held {}
  foreach name [dict keys $after_fixed] {
    if {![dict exists $before_fixed $name]} {
      lappend held $name
      puts "FIXED:      $name"
    }
  }
  puts "compare_wires: [llength $names] nets, $same unchanged, [llength $differ_expected] expected changes, [llength $differ_unexpected] unexpected changes"
  puts "compare_wires: $clock_same of $clock_nets clock nets unchanged, [llength $recoded] of the unchanged nets coded anew"
  puts "compare_wires: [llength $unrouted] nets lost their wire, [llength $held] nets newly coded FIXED"
  if {[llength $differ_unexpected] > 0 || [llength $unrouted] > 0 || [llength $held] > 0} {
    puts "compare_wires: FAIL"
    return 1
  }
  puts "compare_wires: PASS"
  return 0
}

if {[catch {main} status]} {
  puts "compare_wires: ERROR $status"
  exit 2
}
exit $status
