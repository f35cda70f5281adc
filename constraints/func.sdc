# TXLC functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan and test mode off, as in functional operation. A flow step may set
# TXLC_TEST_PORTS_FREE to leave both free, so that its hold repair also sees
# the shift paths.
if {![info exists ::env(TXLC_TEST_PORTS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Electrical
# Split every net over 64 loads in placement's repair. One 112-load select
# along a memory's pin edge was buffered to placement's estimate and broke
# the slew limit once routed (run R17).
set_max_fanout 64 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]

# Stream ports on core_clk
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {car1_valid car1_data[*] car2_valid car2_data[*] rx_valid rx_data[*]}]
set_input_delay {*}$core_outside -max 376 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 423 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# Scan ports on core_clk
# Chain 0 starts on the reg_clk flip-flops, so scan_in[0] is timed with the
# register port.
set scan_inputs [get_ports {scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}$core_outside -max 376 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 423 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Register port on reg_clk
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 2500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_input_delay {*}$reg_outside -max 376 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_outside -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Resets
# Both resets assert asynchronously into their reset synchronizers, which
# release them two cycles later. Bound the raw reset to one period of its own
# clock so that it reaches every synchronizer in the cycle it is taken, and
# drop the hold check, since the release is synchronized.
set_max_delay -ignore_clock_latency 941.176 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# A request crosses to core_clk through a two flip-flop synchronizer. Its
# address and data holds load at the reg_clk edge that takes the request and
# stay until the acknowledge returns. Core logic takes them only under the
# synchronized request, so at the second core_clk edge after that reg_clk edge
# at the earliest. Bound these paths to one and a half core_clk periods, which
# keeps half a period in reserve.
set_max_delay -ignore_clock_latency 1411.764 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The crossing has no common edge to hold against.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge returns through a two flip-flop synchronizer on reg_clk, and
# the read data hold is stable from before the acknowledge flag rises. Bound
# these paths to one core_clk period, well inside the two reg_clk cycles that
# the synchronizer takes.
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The crossing has no common edge to hold against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
