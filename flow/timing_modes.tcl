# Timing modes of the flow

# Time the functional mode with scan enable and test mode left free, so that
# hold repair also sees the shift paths
proc time_functional_mode {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  # Take off the shift mode's case on the scan flip-flops' SE pins
  unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && lib_pin_name == SE"]
  # Zero the shift mode's budgets on the raw resets, which the functional SDC
  # bounds by set_max_delay alone. OpenSTA cannot unset an input delay that
  # has a reference pin.
  set_input_delay -clock core_clk 0 [get_ports core_rst_n]
  set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
  set ::env(TXLC_TEST_PORTS_FREE) 1
  source $::env(TXLC_SDC)
  # Time scan enable and test mode for hold only. In the functional mode both
  # are constant, and their setup belongs to the shift mode at 10 ns, which
  # sign-off times from its own SDC.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Time the shift mode. Its SDC is read over the functional one, and the
# functional exceptions on the clock crossings and the raw resets are taken
# off, because shift times them with both clocks in phase.
proc time_shift_mode {} {
  source $::env(TXLC_SHIFT_SDC)
  unset_path_exceptions -from [get_clocks reg_clk] -to [get_clocks core_clk]
  unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks reg_clk]
  unset_path_exceptions -from [get_ports core_rst_n]
  unset_path_exceptions -from [get_ports reg_rst_n]
  unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
}
