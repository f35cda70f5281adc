// CTRL.ENABLE clear probe

`timescale 1ns/1ps

package txlc_enable_clear_probe_pkg;

  // Each pass of the case steps the clear over 18 consecutive cycles while
  // estimates arrive every 9 cycles, so two trials of a pass meet an arrival
  // as long as the clear is performed in the same cycle of every trial. The
  // case makes four passes. The floor is half of their eight meetings,
  // because one clear in 36 was seen a cycle late.
  localparam int RACE_FLOOR = 4;

  int units = 0;
  int probes = 0;
  int race_cycles = 0;

  function automatic bit selected();
    string test_name;
    return $value$plusargs("test=%s", test_name) && test_name == "enable_clear";
  endfunction

endpackage

// Probe on the estimate queue
module txlc_enable_clear_probe (
  input logic       clock,
  input logic       reset,
  input logic       enable,
  input logic       rx_valid_input,
  input logic [1:0] queue_count
);

  bit active = 1'b0;
  bit reset_seen = 1'b0;

  initial begin
    active = txlc_enable_clear_probe_pkg::selected();
    txlc_enable_clear_probe_pkg::probes++;
  end

  // Count cycles that hold a third entry for a receive sample while ENABLE
  // is already low. Counting waits for the reset, because every register
  // starts at a random value.
  always @(posedge clock) begin
    if (reset)
      reset_seen = 1'b1;
    else if (active && reset_seen && !enable && queue_count == 2'd3 && rx_valid_input) begin
      txlc_enable_clear_probe_pkg::race_cycles++;
      $display("txlc_enable_clear_probe: enable_clear: race cycle %0d at %0.3f ns, %s",
               txlc_enable_clear_probe_pkg::race_cycles, $realtime,
               "CTRL.ENABLE cleared as an estimate met a queue of two");
    end
  end

endmodule

// Marker of a build that keeps the units as modules
module txlc_enable_clear_unit;

  initial txlc_enable_clear_probe_pkg::units++;

endmodule

// End of run check in the testbench
module txlc_enable_clear_check;

  bit active = 1'b0;

  // Check that the probe was placed. Verilator drops a bind whose module it
  // cannot find, so a renamed canceller must fail here. Sign-off's mutant
  // build flattens txlc, which leaves neither probe nor marker to count.
  initial begin
    active = txlc_enable_clear_probe_pkg::selected();
    #1;
    if (active && txlc_enable_clear_probe_pkg::probes == 0) begin
      if (txlc_enable_clear_probe_pkg::units > 0)
        $display("BENCH FAIL enable_clear: no txlc_cancel instance to probe");
      else
        $display("txlc_enable_clear_check: enable_clear: txlc is flattened, race cycles not counted");
    end
  end

  // Judge the count after the bench's last line, so a shortfall follows its BENCH PASS
  final begin
    if (active && txlc_enable_clear_probe_pkg::probes > 0 &&
        txlc_enable_clear_probe_pkg::race_cycles < txlc_enable_clear_probe_pkg::RACE_FLOOR)
      $display("BENCH FAIL enable_clear: %0d race cycles, below the floor of %0d",
               txlc_enable_clear_probe_pkg::race_cycles, txlc_enable_clear_probe_pkg::RACE_FLOOR);
  end

endmodule

bind txlc_cancel txlc_enable_clear_probe u_enable_clear_probe (
  .clock          (clock),
  .reset          (reset),
  .enable         (enable),
  .rx_valid_input (rx_valid_input),
  .queue_count    (queue_count)
);

bind txlc_regs txlc_enable_clear_unit u_enable_clear_unit ();

bind txlc_tb txlc_enable_clear_check u_enable_clear_check ();
