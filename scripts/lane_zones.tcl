# Unit placement along the block

set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(LANE_ZONES_ODB)] ? $::env(LANE_ZONES_ODB) : "$root/build/flow/results/asap7/txlc/base/6_final.odb"}]

if {![file isfile $database]} {
  puts "lane_zones: FAIL ($database does not exist)"
  exit 1
}
puts "lane_zones: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

# Name the unit of a register or macro
proc unit_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    fakeram_256x64 { return ring_macro }
    fakeram7_64x256 { return coef_macro }
    fakeram_256x128 { return capture_macro }
    FILLER* - DECAP* { return filler }
    TAPCELL* { return tap }
  }
  foreach {pattern unit} {
    {^g_lane\[(\d+)\]\.} lane
    {^u_history\.(square_history\[|g_square\[\d+\]\.entry)} square_history
    {^u_history\.(conjugate_history\[|g_conjugate\[\d+\]\.entry)} conjugate_history
    {^u_history\.} history_input
    {^u_crossbar\.selected_square} square_selection
    {^u_crossbar\.selected_conjugate} conjugate_selection
    {^u_crossbar\.} prune_table
    {^u_coef\.} coefficient
    {^u_reduce\.} reduction
    {^u_cancel\.} canceller
    {^u_ring\.} ring
    {^u_capture\.} capture
    {^u_(regs|reg_port|sequencer)\.} control
  } {
    if {[regexp $pattern $name -> lane]} {
      return [expr {$unit eq "lane" ? "lane$lane" : $unit}]
    }
  }
  return other
}

# Name registers and macros by instance
puts "lane_zones: grouping cells by unit"
set units {}
set seeds {}
foreach inst [$block getInsts] {
  set unit [unit_of $inst]
  if {[is_register $inst] || $unit in {filler tap}} {
    dict set units $inst $unit
  }
  if {[is_register $inst]} {
    dict lappend seeds [string map {ring_macro ring coef_macro coefficient capture_macro capture} $unit] $inst
  }
}

if {![dict exists $seeds lane0]} {
  puts "lane_zones: FAIL (no lane registers found by name)"
  exit 1
}

# Give logic the unit of the registers whose data inputs it feeds
set reached {}
dict for {unit registers} $seeds {
  set seen {}
  set pending {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {SI SE CLK clk}} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $units $inst]} {
        continue
      }
      dict set reached $inst $unit 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}

# Call logic that feeds several units shared
foreach inst [$block getInsts] {
  if {[dict exists $units $inst]} {
    continue
  }
  if {[dict exists $reached $inst]} {
    set found [dict keys [dict get $reached $inst]]
    dict set units $inst [expr {[llength $found] == 1 ? [lindex $found 0] : "shared"}]
  } else {
    dict set units $inst other
  }
}

# Take the centre between the ring and coefficient macros
foreach inst [$block getInsts] {
  switch -- [dict get $units $inst] {
    ring_macro { set ring_east [expr {[[$inst getBBox] xMax] / $dbu}] }
    coef_macro { set coef_west [expr {[[$inst getBBox] xMin] / $dbu}] }
  }
}
if {![info exists ring_east] || ![info exists coef_west]} {
  puts "lane_zones: FAIL (ring or coefficient macro not found)"
  exit 1
}
set centre [expr {($ring_east + $coef_west) / 2.0}]
puts [format "lane_zones: core x %.2f to %.2f um, centre x %.2f um" $core_x0 $core_x1 $centre]

# Sum each unit's cells, and share their area out over the x bins
set bin 5.0
set bins [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set centres {}
set totals {}
set binned {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set unit [dict get $units $inst]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set height [expr {[$box getDY] / $dbu}]
  set area [expr {($x1 - $x0) * $height}]
  dict lappend centres $unit [expr {($x0 + $x1) / 2.0}]
  set west [expr {max(0.0, min($x1, $centre) - $x0) * $height}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {key value} [list area $area ax [expr {$area * ($x0 + $x1) / 2.0}] ay [expr {$area * $y}] west $west] {
    dict set totals $unit $key [expr {[dict exists $totals $unit $key] ? [dict get $totals $unit $key] + $value : $value}]
  }
  for {set index [expr {max(0, int(($x0 - $core_x0) / $bin))}]} {$index < $bins && $core_x0 + $index * $bin < $x1} {incr index} {
    set overlap [expr {(min($x1, $core_x0 + ($index + 1) * $bin) - max($x0, $core_x0 + $index * $bin)) * $height}]
    if {$overlap > 0} {
      dict set binned $index $unit [expr {[dict exists $binned $index $unit] ? [dict get $binned $index $unit] + $overlap : $overlap}]
    }
  }
}

# Report each unit's spread
proc percentile {values fraction} {
  lindex [lsort -real $values] [expr {int($fraction * ([llength $values] - 1))}]
}
puts "lane_zones: units, area-weighted centroid, cell centres at the 5th and 95th percentile"
puts [format "  %-19s %6s %8s %7s %7s %7s %7s %6s %6s" unit cells area_um2 x_p5 x_p95 x_mean y_mean west east]
foreach unit {lane0 lane1 lane2 lane3 square_history square_selection conjugate_history conjugate_selection prune_table history_input coefficient reduction canceller ring capture control shared other ring_macro coef_macro} {
  if {![dict exists $centres $unit]} {
    continue
  }
  set area [dict get $totals $unit area]
  set xs [dict get $centres $unit]
  set west [expr {100.0 * [dict get $totals $unit west] / $area}]
  puts [format "  %-19s %6d %8.1f %7.2f %7.2f %7.2f %7.2f %5.1f%% %5.1f%%" $unit [llength $xs] $area \
    [percentile $xs 0.05] [percentile $xs 0.95] [expr {[dict get $totals $unit ax] / $area}] \
    [expr {[dict get $totals $unit ay] / $area}] $west [expr {100.0 - $west}]]
}

# Sum the blocked area of each bin
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set index 0} {$index < $bins} {incr index} {
    set overlap [expr {(min([$box xMax] / $dbu, $core_x0 + ($index + 1) * $bin) - max([$box xMin] / $dbu, $core_x0 + $index * $bin)) * [$box getDY] / $dbu}]
    if {$overlap > 0} {
      dict set blocked $index [expr {[dict exists $blocked $index] ? [dict get $blocked $index] + $overlap : $overlap}]
    }
  }
}
puts "lane_zones: [llength [$block getBlockages]] placement blockages, [llength [$block getRegions]] regions"

# Report the cell density of each bin
puts "lane_zones: density in $bin um bins, cells without fillers and macros, against the whole bin and its unblocked part"
puts [format "  %-13s %8s %8s %7s %7s %7s  %s" x_um cells_um2 blocked density open filler units]
for {set index 0} {$index < $bins} {incr index} {
  set low [expr {$core_x0 + $index * $bin}]
  set bin_area [expr {(min($core_x1, $low + $bin) - $low) * $core_height}]
  set cells 0.0
  set macros 0.0
  set filler 0.0
  set parts {}
  if {[dict exists $binned $index]} {
    dict for {unit area} [dict get $binned $index] {
      switch -glob -- $unit {
        *_macro { set macros [expr {$macros + $area}] }
        filler { set filler [expr {$filler + $area}] }
        default {
          set cells [expr {$cells + $area}]
          lappend parts [list $unit $area]
        }
      }
    }
  }
  set names {}
  foreach part [lrange [lsort -real -decreasing -index 1 $parts] 0 2] {
    lappend names [format "%s %.0f" {*}$part]
  }
  set closed [expr {max($macros, [dict exists $blocked $index] ? [dict get $blocked $index] : 0.0)}]
  set open [expr {$bin_area - $closed > 0.5 ? [format "%.1f%%" [expr {100.0 * $cells / ($bin_area - $closed)}]] : "-"}]
  puts [format "  %6.1f-%-6.1f %8.1f %8.1f %6.1f%% %7s %6.1f%%  %s" $low [expr {min($core_x1, $low + $bin)}] $cells $closed \
    [expr {100.0 * $cells / $bin_area}] $open [expr {100.0 * $filler / $bin_area}] [join $names ", "]]
}
puts "lane_zones: done"
