# Clock root report

set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/asap7/txlc/base
set database [expr {[info exists ::env(CLOCK_ROOT_ODB)] ? $::env(CLOCK_ROOT_ODB) : "$results/6_final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_ROOT_SPEF)] ? $::env(CLOCK_ROOT_SPEF) : "$results/6_final.spef"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set libraries $flow_home/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "clock_root: FAIL ($message)"
  exit 1
}

# Read the slow corner, the routed database and its parasitics
foreach path [list $database $parasitics] {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
}
set files [glob -nocomplain $libraries/asap7sc7p5t_*_SS_nldm_*.lib*]
foreach path [concat $files [lmap macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128} {file join $libraries $macro.lib}]] {
  read_liberty $path
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
unset_timing_derate
puts "clock_root: $database at SS without derates"

# Walk from the core_clk pin to the trunk's centre buffer
set block [ord::get_db_block]
set net [[$block findBTerm core_clk] getNet]
set microns [$block getDbUnitsPerMicron]
set steps 0
puts [format "%-28s %-22s %16s %6s %9s %9s %s" instance cell "x, y (um)" loads "in (ps)" "out (ps)" "farthest load (um)"]
while {$steps < 8} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ($next eq "" || [$inst getName] eq "clock_trunk_centre")} {
        set next $inst
      }
    }
  }
  if {$next eq ""} {
    fail "no buffer on [$net getName]"
  }
  set input [get_pins [$next getName]/A]
  set output [get_pins [$next getName]/Y]
  set out_net [[$next findITerm Y] getNet]
  lassign [$next getLocation] x y
  set loads [expr {[llength [$out_net getITerms]] - 1}]
  set arrival_in [get_property $input arrival_max_rise]
  set arrival_out [get_property $output arrival_max_rise]
  set length 0
  foreach load [$out_net getITerms] {
    lassign [$load getAvgXY] found load_x load_y
    set length [expr {max($length, abs($load_x - $x) + abs($load_y - $y))}]
  }
  set length [expr {$length / double($microns)}]
  puts [format "%-28s %-22s %7.2f, %6.2f %6d %9.1f %9.1f %.1f" [$next getName] [[$next getMaster] getName] \
    [expr {$x / double($microns)}] [expr {$y / double($microns)}] $loads $arrival_in $arrival_out $length]
  if {[$next getName] eq "clock_trunk_centre"} {
    break
  }
  set net $out_net
  incr steps
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
puts [format "clock_root: core_clk pin at %.2f, %.2f um" [expr {[$pin_box xMin] / double($microns)}] [expr {[$pin_box yMin] / double($microns)}]]
