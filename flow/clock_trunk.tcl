# core_clk trunk

# The trunk is a binary tree of BUFx12 along the middle row of the core, with
# equal arms at every level so that each tap sees the same wire and load. The
# core_clk pin at the middle of the west edge drives the centre of the sink
# span. Each tap drives the flip-flops of one zone, and
# the tree builder adds a local tree below it. The clock gates hang on the
# level above the taps, in parallel with them, and get their own local trees.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set tap_levels 2

# Find the sinks of core_clk
set clock_net [[$block findBTerm core_clk] getNet]
set flops {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend flops $iterm
  }
}

# Span of the sinks along the block
set span_west [[$block getCoreArea] xMax]
set span_east [[$block getCoreArea] xMin]
foreach iterm [concat $flops $gates] {
  lassign [[$iterm getInst] getLocation] x y
  set span_west [expr {min($span_west, $x)}]
  set span_east [expr {max($span_east, $x)}]
}

# Put the trunk on the row nearest the middle of the core
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_y [$core yMin]
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {abs($row_y - $middle) < abs($trunk_y - $middle)} {
    set trunk_y $row_y
  }
}

# Create one placed trunk buffer
proc trunk_buffer {name x y input {master ""}} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set x0 [[$block getCoreArea] xMin]
  if {$master eq ""} {
    set master $::trunk_master
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x0 + round(($x - $x0) / double($site_width)) * $site_width}] $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Run the trunk from the pin to the centre through root buffers spaced
# evenly along the wire. The tree builder's wire repair splits any clock net
# longer than the resizer's longest wire for a buffer (find_max_wire_length
# over the cells in use, 151 um in this stage): in release 1.4 it put wire6003, a
# BUFx12f, half way along the 161 um net that carried the centre buffer,
# both gate feeds and the memory branch. Each stretch is held 10% under that
# length, for the spread of its loads and their legalization. A root buffer
# beside the pin only adds a stage of insertion delay.
set centre [expr {($span_west + $span_east) / 2}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_length [expr {abs($centre - $pin_x) + abs($trunk_y - $pin_y)}]
set_dont_use $::env(DONT_USE_CELLS)
set stretch_limit [expr {0.9 * [rsz::find_max_wire_length] * 1e6 * $microns}]
set root_buffers [expr {max(0, int(ceil($root_length / $stretch_limit)) - 1)}]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set root_net $clock_net
set root_nets {}
for {set index 0} {$index < $root_buffers} {incr index} {
  set fraction [expr {($index + 1) / double($root_buffers + 1)}]
  set wanted_y [expr {$pin_y + $fraction * ($trunk_y - $pin_y)}]
  set root_y $trunk_y
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {abs($row_y - $wanted_y) < abs($root_y - $wanted_y)} {
      set root_y $row_y
    }
  }
  set root_net [trunk_buffer clock_trunk_root_$index [expr {$pin_x + $fraction * ($centre - $pin_x)}] $root_y \
    $root_net $root_master]
  lappend root_nets $root_net
}
utl::info FLW 958 [format "Clock root: %d BUFx12f on the %.1f um from the pin to the centre, stretches of up to %.1f um." \
  $root_buffers [expr {$root_length / double($microns)}] [expr {$stretch_limit / $microns}]]
set length [expr {$span_east - $span_west}]
set level_nets [list [trunk_buffer clock_trunk_centre $centre $trunk_y $root_net]]
set level_xs [list $centre]
set inner_nets {}

# Split each level in two, with arms of a quarter, an eighth and so on
for {set level 1} {$level <= $tap_levels} {incr level} {
  set arm [expr {$length / pow(2, $level + 1)}]
  set next_nets {}
  set next_xs {}
  set index 0
  foreach net $level_nets x $level_xs {
    foreach side {-1 1} {
      set tap_x [expr {$x + $side * $arm}]
      if {$level == $tap_levels} {
        set name clock_trunk_tap_$index
      } else {
        set name clock_trunk_${level}_$index
      }
      lappend next_nets [trunk_buffer $name $tap_x $trunk_y $net]
      lappend next_xs $tap_x
      incr index
    }
  }
  set feed_nets $level_nets
  set feed_xs $level_xs
  lappend inner_nets {*}$level_nets
  set level_nets $next_nets
  set level_xs $next_xs
}
set tap_nets $level_nets
set tap_xs $level_xs
set zone_width [expr {$length / double([llength $tap_nets])}]

# Move each flip-flop to the tap of its zone
foreach iterm $flops {
  lassign [[$iterm getInst] getLocation] x y
  set zone [expr {min([llength $tap_nets] - 1, int(($x - $span_west) / $zone_width))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $zone]
}

# Hang the clock gates of each half on a buffer of their own beside the
# centre buffer, fed from the pin like it. Hung on the feeds of the taps,
# the 16 gates of the west half loaded its arm so that its tap came 43 ps
# late on placement parasitics, and every other branch was delayed to match
# it (run D4). Behind a buffer on each feed, the gates' branches came up to
# 70 ps after the taps, and cts_finish.tcl can only delay a branch.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_feeds {}
foreach iterm $gates {
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  for {set index 1} {$index < [llength $feed_xs]} {incr index} {
    if {abs([lindex $feed_xs $index] - $x) < abs([lindex $feed_xs $nearest] - $x)} {
      set nearest $index
    }
  }
  if {![dict exists $gate_feeds $nearest]} {
    dict set gate_feeds $nearest [trunk_buffer clock_gate_feed_$nearest $centre \
      [expr {$trunk_y - ($nearest + 1) * $row_height}] $root_net]
  }
  $iterm disconnect
  $iterm connect [dict get $gate_feeds $nearest]
  set output [[$iterm getInst] findITerm GCLK]
  lappend gate_nets [[$output getNet] getName]
}

set ::clock_trunk_taps [lmap net $tap_nets {$net getName}]
set ::clock_trunk_nets [concat [list [$clock_net getName]] [lmap net [concat $root_nets $inner_nets] {$net getName}]]
utl::info FLW 950 [format "Clock trunk at y %.2f um over x %.1f to %.1f um: %d taps %.1f um apart, %d flip-flops, %d clock gates." \
  [expr {$trunk_y / double($microns)}] [expr {$span_west / double($microns)}] [expr {$span_east / double($microns)}] \
  [llength $tap_nets] [expr {$zone_width / $microns}] [llength $flops] [llength $gates]]

# Build the local trees below the taps and the clock gates, and reg_clk's
# tree from its port
set reg_clock_net [[[$block findBTerm reg_clk] getNet] getName]
# The tree builder splits the list at spaces and looks each name up as
# written, escapes included, so the names are joined without list quoting.
set local_roots [join [concat $::clock_trunk_taps $gate_nets [list $reg_clock_net]] " "]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$local_roots}"

# Feed the SRAM clock pins from a branch of their own beside the centre. Each
# pin gets a buffer 2 um west of it, where every macro's pins face, and
# cts_finish.tcl delays each buffer to a set lead on the flip-flops. A
# macro's own clock gate goes 2 um further west and drives the buffer alone,
# because the gate's ICGx1 gave the macro pin a slew of 380 ps at SS. The
# gate takes the SLVT flavor: the capture macros, at the end of the branch,
# otherwise came 40 to 47 ps after their target lead.
set memory_net [trunk_buffer clock_trunk_memory $centre [expr {$trunk_y + $row_height}] $root_net]
set ::sram_feeds {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name clock gate
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $::trunk_master "sram_clock_buffer_$index"]
  set output [odb::dbNet_create $block "sram_clock_$index"]
  $output setSigType CLOCK
  if {$gate eq ""} {
    [$buffer findITerm A] connect $memory_net
  } else {
    set gate_inst [$block findInst $gate]
    $gate_inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
    set gated_net [[$gate_inst findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    $iterm disconnect
    [$gate_inst findITerm CLK] connect $memory_net
    [$buffer findITerm A] connect $gated_net
    $gate_inst setLocation [expr {$pin_x - 4 * $microns}] $pin_y
    $gate_inst setPlacementStatus PLACED
  }
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {$pin_x - 2 * $microns}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend ::sram_feeds [list $name sram_clock_buffer_$index $gate]
  incr index
}
lappend ::clock_trunk_nets [$memory_net getName]
utl::info FLW 951 "Fed [llength $::sram_feeds] SRAM clock pins from the trunk's memory branch."
