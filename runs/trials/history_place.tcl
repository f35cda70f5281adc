# History input region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the history input registers. The entries and the fill count stay
# free.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_history\.(square_history|conjugate_history|filled)\[} $name]} {
    continue
  }
  if {[regexp {^u_history\.} $name]} {
    dict set registers $inst 1
  }
}
if {[dict size $registers] == 0} {
  utl::error FLW 941 "History input registers not found by name"
}

# Find the capture's carrier 1 sample registers. They take the same aligned
# data as the history input, so the alignment logic joins the region and
# the samples take the long wire east, where they have several hundred
# picoseconds of margin.
set samples {}
foreach inst [$block getInsts] {
  if {[regexp {^u_capture\.car1_sample\[} [string map {\\ ""} [$inst getName]]]} {
    dict set samples $inst 1
  }
}

# Collect the logic cone behind their data inputs
set cone {}
set pending {}
foreach inst [dict keys $registers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      lappend pending [$iterm getNet]
    }
  }
}
set visited {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|TAP)} [$master getName]]} {
      continue
    }
    dict set cone $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}

# Drop logic that also feeds anything outside the history input
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $cone] {
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        set outside 1
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other ne $inst && ![dict exists $registers $other] && ![dict exists $samples $other] && ![dict exists $cone $other]} {
          set outside 1
        }
      }
    }
    if {$outside} {
      dict unset cone $inst
      set changed 1
    }
  }
}

# Leave out buffers, which global placement removes before it starts
set members [dict keys $registers]
set area 0.0
foreach inst [dict keys $cone] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    lappend members $inst
  }
}
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
utl::report "History input: [dict size $registers] registers and [expr {[llength $members] - [dict size $registers]}] logic cells, [format %.1f $area] um2"

# Find the ring macro and its keep-out
set ring ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set ring $inst
  }
}
if {$ring eq ""} {
  utl::error FLW 942 "Ring macro fakeram_256x64 not found"
}
set ring_box [$ring getBBox]
set ring_west [$ring_box xMin]
set ring_south [$ring_box yMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$ring_box xMin] && [$box xMax] >= [$ring_box xMax] && [$box yMin] <= [$ring_box yMin]} {
    set ring_west [expr {min($ring_west, [$box xMin])}]
    set ring_south [expr {min($ring_south, [$box yMin])}]
  }
}

# Size the region for a cell density of 0.42
# The placer inflates cells with many pins by up to 1.44 times their area,
# and a region fuller than the target density of 0.6 falls back to uniform
# density (GPL-0302), so the region keeps that much room.
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set region_density 0.42
set y0 [expr {[$core yMin] + (($ring_south - [$core yMin]) / $row) * $row}]
set y1 [$core yMax]
set x1 [expr {[$core xMin] + (($ring_west - [$core xMin]) / $site) * $site}]
set width [expr {$area / $region_density / (($y1 - $y0) / double($dbu)) * $dbu}]
set x0 [expr {$x1 - int(ceil($width / $site)) * $site}]

# Fence the history input beside the ring's west edge, where its read pins are
set region [odb::dbRegion_create $block history_input]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region history_input]
foreach inst $members {
  $group addInst $inst
}
utl::report [format "History input region: x %.2f to %.2f um, y %.2f to %.2f um, %d cells" \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [llength $members]]

# Open the macro keep-outs to global placement
# This OpenROAD's region placer counts every placement blockage of the core
# against the region's own area, so the keep-outs leave the region a
# negative free area and placement diverges (GPL-0302, then GPL-0305). A
# hard blockage at full density still keeps legalization out.
foreach blockage [$block getBlockages] {
  $blockage setMaxDensity 100.0
}
utl::report "History input region: [llength [$block getBlockages]] keep-outs opened to global placement"
