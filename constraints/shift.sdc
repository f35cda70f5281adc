# TXLC scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock ports at 100 MHz in phase, so the two clocks are
# timed together in this mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan enable at the scan flip-flops' SE pins and leave the port free.
# The clock gates take scan enable as their test enable, and OpenSTA passes
# no clock edge through an ASAP7 ICG whose SE is held at 1, so a case on the
# port would leave every flip-flop behind a gate untimed in a stock session.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && lib_pin_name == SE"]
# Bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Electrical
set_max_fanout 64 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]

# Ports on core_clk
# Chain 0 starts on the reg_clk flip-flops, so scan_in[0] is timed on reg_clk
# below.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n car1_valid car1_data[*] car2_valid car2_data[*] rx_valid rx_data[*] scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_outputs [get_ports {res_valid res_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on reg_clk
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[0]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
