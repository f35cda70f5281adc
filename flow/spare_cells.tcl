# Spare cells

# Each cluster of flow/spare_clusters.csv gets the cells of
# flow/spare_kinds.csv and its tie cells, on free sites around its centre.
# The cells go in after global placement, fixed and dont_touch, so that
# legalization moves the logic off them and no later repair, tree, swap or
# fill can move, resize, swap, remove or connect them.
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set spare_dir [file dirname [info script]]

proc spare_table {path} {
  set rows {}
  set stream [open $path]
  set header {}
  while {[gets $stream line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $stream
  return $rows
}

set clusters [spare_table [file join $spare_dir spare_clusters.csv]]
set kinds [spare_table [file join $spare_dir spare_kinds.csv]]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Tie inputs per tie cell, against the SDC's fanout limit of 64, so that
# each tie net stays within the cluster's few micrometres
set tie_fanout 26
set cluster_width [expr {round(3.78 * $microns)}]

# Cluster content, ties first so that they stand in the middle
set content {}
set tied_inputs 0
foreach kind $kinds {
  set master [$db findMaster [dict get $kind master]]
  if {$master eq "NULL"} {
    utl::error FLW 964 "Spare master [dict get $kind master] is not in the libraries."
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr tied_inputs [dict get $kind per_cluster]
    }
  }
}
set ties [expr {($tied_inputs + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $ties} {incr index} {
  lappend content [list tielo_$index $tie_master]
}
foreach kind $kinds {
  set master [$db findMaster [dict get $kind master]]
  regsub {_ASAP7_75t_[A-Z]+$} [string tolower [$master getName]] {} short
  regsub {_asap7_75t_[a-z]+$} $short {} short
  for {set index 0} {$index < [dict get $kind per_cluster]} {incr index} {
    lappend content [list ${short}_$index $master]
  }
}

# Occupied stretches of each row: macros, taps, blockages and spares
# ORFS sources this hook inside a procedure, so the procedures share
# globals by their full names.
set rows [$block getRows]
set ::spare_rows $rows
set ::spare_row_height [[[lindex $rows 0] getSite] getHeight]
set row_height $::spare_row_height
set site_width [[[lindex $rows 0] getSite] getWidth]
set ::spare_taken [dict create]
proc spare_take {y x0 x1} {
  dict lappend ::spare_taken $y [list $x0 $x1]
}
proc spare_free {y x0 x1} {
  if {![dict exists $::spare_taken $y]} {
    return 1
  }
  foreach stretch [dict get $::spare_taken $y] {
    lassign $stretch a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}
proc spare_cover {box} {
  foreach row $::spare_rows {
    set y [lindex [$row getOrigin] 1]
    if {$y < [$box yMax] && $y + $::spare_row_height > [$box yMin]} {
      spare_take $y [$box xMin] [$box xMax]
    }
  }
}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}
      || [string match ENDCAP* $type] || [string match CORE_WELLTAP $type]} {
    spare_cover [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  spare_cover [$blockage getBBox]
}

# Place one cluster row by row outward from its centre
set placed 0
set cluster_count 0
foreach cluster $clusters {
  set name [dict get $cluster cluster]
  set centre_x [expr {round([dict get $cluster x_um] * $microns)}]
  set centre_y [expr {round([dict get $cluster y_um] * $microns)}]
  set order [lsort -real -index 0 [lmap row $rows {
    set y [lindex [$row getOrigin] 1]
    list [expr {abs($y + $row_height / 2 - $centre_y)}] $row
  }]]
  set queue $content
  foreach entry $order {
    if {![llength $queue]} {
      break
    }
    set row [lindex $entry 1]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + (($centre_x - $cluster_width / 2 - $row_x) / $site_width) * $site_width}]
    set end [expr {$x + $cluster_width}]
    while {[llength $queue]} {
      lassign [lindex $queue 0] suffix master
      set width [$master getWidth]
      if {$x + $width > $end} {
        break
      }
      if {![spare_free $row_y $x [expr {$x + $width}]]} {
        incr x $site_width
        continue
      }
      set inst [odb::dbInst_create $block $master ${name}_$suffix]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      spare_take $row_y $x [expr {$x + $width}]
      set x [expr {$x + $width}]
      set queue [lrange $queue 1 end]
      incr placed
    }
  }
  if {[llength $queue]} {
    utl::error FLW 965 "Spare cluster $name has no room for [llength $queue] cells within its rows."
  }

  # Tie every input of the cluster's cells low
  set tie_nets {}
  for {set index 0} {$index < $ties} {incr index} {
    set net [odb::dbNet_create $block ${name}_tie_$index]
    [[$block findInst ${name}_tielo_$index] findITerm L] connect $net
    lappend tie_nets $net
  }
  set count 0
  foreach entry [lrange $content $ties end] {
    set inst [$block findInst ${name}_[lindex $entry 0]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [lindex $tie_nets [expr {$count / $tie_fanout}]]
        incr count
      }
    }
  }
  incr cluster_count
}

# Connect the supplies, then hold every spare against the later stages.
# global_connect passes over dont_touch cells.
global_connect
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
if {$held != $placed} {
  utl::error FLW 967 "$held cells carry the spare prefix, against $placed placed."
}
utl::info FLW 966 [format "Placed %d spare cells in %d clusters of %d (%d tie cells of up to %d inputs each), fixed and dont_touch." \
  $placed $cluster_count [llength $content] $ties $tie_fanout]
