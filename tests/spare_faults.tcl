# Spare cell faults

# Read the fault, the cell and the databases from the environment
foreach name {SPARE_FAULT SPARE_DB SPARE_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 970 "Set $name (SPARE_FAULT is output, input, load, use, move, swap, unfix, remove, thin or cluster)."
  }
}
set fault $::env(SPARE_FAULT)
set cell_name [expr {[info exists ::env(SPARE_CELL)] ? $::env(SPARE_CELL) : "spare_c07_nand2x1_1"}]
if {![regexp {^(.+)_([a-z0-9]+)_([0-9]+)$} $cell_name -> cluster kind index]} {
  utl::error FLW 971 "Spare name $cell_name is not <cluster>_<kind>_<index>."
}

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set cell [$block findInst $cell_name]
if {$cell eq "NULL"} {
  utl::error FLW 972 "$cell_name is not in $::env(SPARE_DB)."
}

# Pick the first design net with loads and no port
set design_net NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]
      || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
    continue
  }
  set design_net $net
  break
}
if {$design_net eq "NULL"} {
  utl::error FLW 976 "No design net to fault."
}

# Find the first signal pin of the cell in one direction
proc spare_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  utl::error FLW 973 "[$inst getName] has no $direction pin."
}

# Lift dont_touch for an edit, since odb refuses to connect or swap a held object
proc release {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}
proc hold {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

# Remove a spare, holding its tie nets again afterwards
proc spare_destroy {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  release [concat [list $inst] $nets]
  odb::dbInst_destroy $inst
  hold $nets
}

switch $fault {
  output {
    set pin [spare_pin $cell OUTPUT]
    release [list $cell $design_net]
    $pin connect $design_net
    hold [list $cell]
    set detail "[[$pin getMTerm] getName] on [$design_net getName]"
  }
  input {
    set pin [spare_pin $cell INPUT]
    release [list $cell [$pin getNet] $design_net]
    set tie [$pin getNet]
    $pin disconnect
    $pin connect $design_net
    hold [list $cell $tie]
    set detail "[[$pin getMTerm] getName] moved from [$tie getName] to [$design_net getName]"
  }
  load {
    set tie [$block findNet ${cluster}_tie_0]
    set load NULL
    foreach iterm [$design_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set load $iterm
        break
      }
    }
    if {$load eq "NULL"} {
      utl::error FLW 977 "[$design_net getName] has no load to move."
    }
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    release [list [$load getInst] $tie $design_net]
    $load disconnect
    $load connect $tie
    hold [list $tie]
    set detail "design pin $load_name moved from [$design_net getName] to [$tie getName]"
  }
  use {
    # Wire the cell as a change would: inputs on a design net, output into the cluster's first inverter
    set load_cell [$block findInst ${cluster}_invx2_0]
    if {$load_cell eq "NULL" || $load_cell eq $cell} {
      utl::error FLW 978 "No spare ${cluster}_invx2_0 to drive from $cell_name."
    }
    set output [spare_pin $cell OUTPUT]
    set load [spare_pin $load_cell INPUT]
    set ties {}
    release [list $cell $load_cell $design_net [$load getNet]]
    lappend ties [$load getNet]
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        release [list [$iterm getNet]]
        lappend ties [$iterm getNet]
        $iterm disconnect
        $iterm connect $design_net
      }
    }
    set net [odb::dbNet_create $block fault_use_$cell_name]
    $output connect $net
    $load disconnect
    $load connect $net
    hold [concat [list $cell $load_cell $net] [lsort -unique $ties]]
    set detail "inputs on [$design_net getName], driving [$load_cell getName]/[[$load getMTerm] getName]"
  }
  move {
    # Drop FIRM for the move and set it again, since odb moves no fixed cell
    lassign [$cell getLocation] x y
    set step [expr {round(10.0 * $microns)}]
    set axis [expr {[info exists ::env(SPARE_AXIS)] ? $::env(SPARE_AXIS) : "x"}]
    $cell setPlacementStatus PLACED
    if {$axis eq "y"} {
      $cell setLocation $x [expr {$y + $step}]
    } else {
      $cell setLocation [expr {$x + $step}] $y
    }
    $cell setPlacementStatus FIRM
    set detail "moved 10 um along $axis"
  }
  swap {
    set master_name [[$cell getMaster] getName]
    regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} swapped
    set master [[ord::get_db] findMaster $swapped]
    if {$master eq "NULL" || $swapped eq $master_name} {
      utl::error FLW 974 "No RVT flavour of $master_name."
    }
    release [list $cell]
    $cell swapMaster $master
    hold [list $cell]
    set detail "swapped from $master_name to $swapped"
  }
  unfix {
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 0
    set detail "placed PLACED and not dont_touch"
  }
  remove {
    spare_destroy $cell
    set detail "removed"
  }
  thin {
    set removed 0
    foreach inst [$block getInsts] {
      if {[regexp "^(spare_\[a-z0-9\]+)_${kind}_\[0-9\]+\$" [$inst getName] -> owner] && $owner ne $cluster} {
        spare_destroy $inst
        incr removed
      }
    }
    set detail "kept, and $removed other $kind spares removed"
  }
  cluster {
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match ${cluster}_* [$inst getName]]} {
        spare_destroy $inst
        incr removed
      }
    }
    set detail "and the other [expr {$removed - 1}] cells of $cluster removed"
  }
  default {
    utl::error FLW 975 "Unknown fault $fault."
  }
}

write_db $::env(SPARE_OUT)
utl::report "Spare fault $fault: $cell_name $detail, written to $::env(SPARE_OUT)."
