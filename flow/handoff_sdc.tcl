# Stand-alone hand-off constraints

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

proc fail {message} {
  puts "handoff: FAIL ($message)"
  exit 1
}

# Check that every driver with a load has parasitics
# read_spef only warns about nets that it cannot find. Drivers without a load
# (unread inputs, the tree's dummy loads, unused macro outputs) have no net.
proc check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    fail "cannot read report_parasitic_annotation"
  }
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        lappend missing $name
        break
      }
    }
    $edges finish
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers have no parasitics from $spef, [lrange $missing 0 4]"
  }
}

# Check the inputs
foreach name {HANDOFF_ODB HANDOFF_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name does not name a file"
  }
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}

# Read one corner's libraries, the final layout and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
puts "handoff: reading $::env(HANDOFF_SPEF) at $corner"
read_spef $::env(HANDOFF_SPEF)
check_annotation $::env(HANDOFF_SPEF)

# Time the mode as sign-off does, with the built tree
# The SPEF is read again after the constraints, because a port load set after
# it is not timed until the parasitics are read once more.
set ::clock_tree_built 1
source $root/constraints/$mode.sdc
read_spef $::env(HANDOFF_SPEF)

# Measure the clock arrival that the port budgets count from
# The sign-off constraints refer each budget to the clock pin of the register
# nearest the mean arrival. OpenSTA takes that pin's late arrival for -max
# delays and its early arrival for -min delays, with the derates applied.
foreach clock {core_clk reg_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    fail "no reference register for $clock, the clock is not propagated"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set reference($clock) [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      fail "no $side arrival at $reference($clock)"
    }
    set arrival($clock,$side) [expr {round([sta::time_sta_ui [$path arrival]] * 1000) / 1000.0}]
  }
  puts [format "handoff: %s %s mean arrival from %s, late %.3f ps, early %.3f ps" \
    $mode $clock $reference($clock) $arrival($clock,max) $arrival($clock,min)]
}

# Hand-off constraints of each mode
# A line @KIND CLOCK MAX MIN {PORTS}@ stands for the -max and -min port
# delays of a budget that counts from the mean clock arrival.
set template(func) {# TXLC functional mode, hand-off constraints at @CORNER@
# Written by flow/handoff_sdc.tcl from the routed database and its SPEF.

@ARRIVALS@

# Clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls
# Scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]

# Stream ports on core_clk, 376 ps in and 423 ps out
@input core_clk 376 0 {car1_valid car1_data[*] car2_valid car2_data[*] rx_valid rx_data[*]}@
@output core_clk 423 0 {res_valid res_data[*]}@

# Scan ports on core_clk, 376 ps in and 423 ps out
# Chain 0 starts on the reg_clk flip-flops, so scan_in[0] is timed with the
# register port.
@input core_clk 376 0 {scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}@
@output core_clk 423 0 {scan_out[*]}@

# Register port on reg_clk, 2,500 ps each way
@input reg_clk 2500 0 {reg_req reg_we reg_addr[*] reg_wdata[*]}@
@input reg_clk 376 0 {scan_in[0]}@
@output reg_clk 2500 0 {reg_ack reg_rdata[*]}@

# Resets
# Both resets assert asynchronously into their reset synchronizers, which
# release them two cycles later. The raw reset is bounded to one period of its
# own clock, so that it reaches every synchronizer in the cycle in which it is
# taken, and its hold check is dropped because the release is synchronized.
set_max_delay -ignore_clock_latency 941.176 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# A request crosses to core_clk through a two flip-flop synchronizer, and the
# core takes the address and data holds only under the synchronized request,
# at the second core_clk edge after the reg_clk edge that loaded them. These
# paths are bounded to one and a half core_clk periods, which keeps half a
# period in reserve.
set_max_delay -ignore_clock_latency 1411.764 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The crossing has no common edge to hold against.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge returns through a two flip-flop synchronizer on reg_clk, and
# the read data hold is stable before the acknowledge flag rises. These paths
# are bounded to one core_clk period, well inside the synchronizer's two
# reg_clk cycles.
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The crossing has no common edge to hold against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

set template(shift) {# TXLC scan shift mode, hand-off constraints at @CORNER@
# Written by flow/handoff_sdc.tcl from the routed database and its SPEF.

@ARRIVALS@

# Clocks
# The tester drives both clock ports at 100 MHz in phase, so the two clocks
# are timed together in this mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls
# Hold scan enable at the scan flip-flops' SE pins and leave the port free.
# The clock gates take scan enable as their test enable, and OpenSTA passes
# no clock edge through an ASAP7 ICG whose SE is held at 1, so a case on the
# port would leave every flip-flop behind a gate untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && lib_pin_name == SE"]
# Bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]

# Ports on core_clk, 4,000 ps each way
# Chain 0 starts on the reg_clk flip-flops, so scan_in[0] is timed on reg_clk
# below.
@input core_clk 4000 0 {core_rst_n car1_valid car1_data[*] car2_valid car2_data[*] rx_valid rx_data[*] scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}@
@output core_clk 4000 0 {res_valid res_data[*] scan_out[*]}@

# Ports on reg_clk, 4,000 ps each way
@input reg_clk 4000 0 {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[0]}@
@output reg_clk 4000 0 {reg_ack reg_rdata[*]}@
}

# Collect the port budgets of the mode
set budgets {}
foreach line [split $template($mode) \n] {
  if {[regexp {^@(input|output) (\S+) (\S+) (\S+) \{(.*)\}@$} $line -> kind clock maximum minimum patterns]} {
    lappend budgets [list $kind $clock $maximum $minimum $patterns]
  }
}
if {![llength $budgets]} {
  fail "no port budgets in the $mode template"
}

# Turn each budget into a delay from the clock edge at the port
# An input arrives the budget after the reference register's clock, and an
# output must arrive the budget before it.
proc delays {kind clock maximum minimum} {
  global arrival
  if {$kind eq "input"} {
    set late [expr {$maximum + $arrival($clock,max)}]
    set early [expr {$minimum + $arrival($clock,min)}]
  } else {
    set late [expr {$maximum - $arrival($clock,max)}]
    set early [expr {$minimum - $arrival($clock,min)}]
  }
  return [list [format %.3f $late] [format %.3f $early]]
}

# Check the delays against the sign-off constraints on a sample port
# The first timed port of each budget must see the same launch or capture
# time as under the reference pin, so a budget that drifts from the mode's
# SDC stops here.
foreach entry $budgets {
  lassign $entry kind clock maximum minimum patterns
  lassign [delays $kind $clock $maximum $minimum] late early
  set checked 0
  foreach port [get_ports $patterns] {
    foreach side {max min} expected [list $late $early] {
      if {$kind eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 20]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 20]
      }
      # Skip paths under set_max_delay -ignore_clock_latency
      set end ""
      foreach candidate $ends {
        if {![$candidate is_path_delay]} {
          set end $candidate
          break
        }
      }
      if {$end eq ""} break
      if {$kind eq "input"} {
        set seen [sta::time_sta_ui [[[$end path] start_path] arrival]]
      } else {
        set budget [expr {$side eq "max" ? $maximum : $minimum}]
        set seen [expr {$budget - [sta::time_sta_ui [$end target_clk_delay]]}]
      }
      if {abs($seen - $expected) > 0.01} {
        fail "[get_full_name $port] $side: sign-off timing gives [format %.3f $seen] ps, the hand-off delay is $expected ps"
      }
      incr checked
    }
    if {$checked} break
  }
  if {!$checked} {
    puts "handoff: $mode no timed path at [lindex $patterns 0] and the rest of its budget"
  }
}

# Record the input slews under the sign-off drivers
# views.tcl writes the timing model at these slews, so that the model's first
# stages see the ports as the block's own sign-off does.
if {$mode eq "func"} {
  file mkdir $out/work
  set channel [open $out/work/input_slew_$corner.tcl w]
  foreach port [all_inputs] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${side}_$edge]
        if {[string is double -strict $slew]} {
          puts $channel "set_input_transition -$side -$edge $slew \[get_ports {[get_full_name $port]}\]"
        }
      }
    }
  }
  close $channel
}

# Write the hand-off file
set lines {}
foreach line [split $template($mode) \n] {
  if {[regexp {^@(input|output) (\S+) (\S+) (\S+) \{(.*)\}@$} $line -> kind clock maximum minimum patterns]} {
    lassign [delays $kind $clock $maximum $minimum] late early
    lappend lines "set_${kind}_delay -clock $clock -max $late \[get_ports {$patterns}\]"
    lappend lines "set_${kind}_delay -clock $clock -min $early \[get_ports {$patterns}\]"
  } elseif {$line eq "@ARRIVALS@"} {
    lappend lines "# Each port delay below is its budget moved by the mean clock arrival at the"
    lappend lines "# registers, the late arrival for -max and the early one for -min, measured"
    lappend lines "# at this corner with the derates:"
    foreach clock {core_clk reg_clk} {
      lappend lines [format "#   %-9s late %8.3f ps, early %8.3f ps (%s)" \
        $clock $arrival($clock,max) $arrival($clock,min) $reference($clock)]
    }
  } else {
    lappend lines [string map [list @CORNER@ [string toupper $corner]] $line]
  }
}
set file $out/txlc_${mode}_$corner.sdc
set channel [open $file w]
puts $channel [string trimright [join $lines \n]]
close $channel
puts "handoff: wrote $file"
