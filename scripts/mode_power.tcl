# Power of one test window

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set libraries $flow_home/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "mode_power: FAIL ($message)"
  exit 1
}

foreach name {ODB SPEF SDC VCD SCOPE OUT} {
  if {![info exists ::env(MODE_POWER_$name)]} {
    fail "MODE_POWER_$name is not set"
  }
}
set out $::env(MODE_POWER_OUT)
foreach path [list $::env(MODE_POWER_ODB) $::env(MODE_POWER_SPEF) $::env(MODE_POWER_SDC) $::env(MODE_POWER_VCD)] {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
}

# Read the typical cell libraries and the macro models
set files {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    lappend files {*}[glob -nocomplain $libraries/asap7sc7p5t_${family}_${vt}_TT_nldm_${date}.lib*]
  }
}
if {[llength $files] != 15} {
  fail "found [llength $files] of 15 TT cell libraries in $libraries"
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128} {
  set path $libraries/$macro.lib
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
  lappend files $path
}
puts "mode_power: reading [llength $files] libraries at TT"

# Silence the ASAP7 libraries' warning about timing groups on output ports
suppress_message STA 1212
foreach path $files {
  read_liberty $path
}

# Read the routed block
puts "mode_power: reading $::env(MODE_POWER_ODB)"
read_db $::env(MODE_POWER_ODB)
puts "mode_power: reading $::env(MODE_POWER_SPEF)"
read_spef $::env(MODE_POWER_SPEF)
read_sdc $::env(MODE_POWER_SDC)

# Annotate the activity of the window
puts "mode_power: reading $::env(MODE_POWER_VCD) under $::env(MODE_POWER_SCOPE)"
read_vcd -scope $::env(MODE_POWER_SCOPE) $::env(MODE_POWER_VCD)
report_activity_annotation > $out/annotation.txt
report_activity_annotation

# Report the block, each macro and the capture unit
report_power
report_power -digits 6 -format json > $out/power.json
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 5} {
  fail "found [llength $macros] macros, expected 5"
}
report_power -instances [get_cells $macros]
report_power -instances [get_cells $macros] -digits 6 -format json > $out/macros.json
set capture [get_cells u_capture.*]
if {[llength $capture] == 0} {
  fail "no cell of the capture unit (u_capture.*) found"
}
report_power -instances $capture -digits 6 -format json > $out/capture_unit.json
puts "mode_power: reports written to $out"
