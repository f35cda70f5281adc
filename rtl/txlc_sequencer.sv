// Sample slot and phase sequencer

module txlc_sequencer (
  input  logic       clock,
  input  logic       reset,
  input  logic       car1_valid,
  input  logic       car2_valid,
  input  logic       take_mark,
  input  logic       clear_mark,
  output logic       take,
  output logic       mismatch,
  output logic       early,
  output logic       history_shift,
  output logic [2:0] prune_phase,
  output logic       coef_read,
  output logic [2:0] coef_phase,
  output logic       sum_first,
  output logic       sum_last,
  output logic       sum_mark
);

  logic       car1_valid_input;
  logic       car2_valid_input;
  logic [2:0] slot_count;
  logic       slot_free;
  logic [3:0] take_delay;
  logic       sweep_active;
  logic [2:0] sweep_phase;
  logic [1:0] coef_active_delay;
  logic [1:0][2:0] coef_phase_delay;
  logic [7:0] first_delay;
  logic [7:0] last_delay;
  logic [2:0] mark_delay;
  logic       sweep_mark;
  logic [7:0] mark_last_delay;

  // Register the strobes at the north pins
  always_ff @(posedge clock) begin
    if (reset) begin
      car1_valid_input <= 1'b0;
      car2_valid_input <= 1'b0;
    end else begin
      car1_valid_input <= car1_valid;
      car2_valid_input <= car2_valid;
    end
  end

  // Take a sample at most once in 8 cycles
  assign slot_free = (slot_count == 3'd7);
  assign take = car1_valid_input && slot_free;
  assign early = car1_valid_input && !slot_free;
  assign mismatch = car1_valid_input != car2_valid_input;

  always_ff @(posedge clock) begin
    if (reset)
      slot_count <= 3'd7;
    else if (take)
      slot_count <= 3'd0;
    else if (!slot_free)
      slot_count <= slot_count + 3'd1;
  end

  // Delay the take to the history shift
  always_ff @(posedge clock) begin
    if (reset)
      take_delay <= '0;
    else
      take_delay <= {take_delay[2:0], take};
  end

  assign history_shift = take_delay[3];

  // Count the eight phases of a sweep
  always_ff @(posedge clock) begin
    if (reset)
      sweep_active <= 1'b0;
    else if (take_delay[2])
      sweep_active <= 1'b1;
    else if (sweep_active && sweep_phase == 3'd7)
      sweep_active <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (take_delay[2])
      sweep_phase <= 3'd0;
    else
      sweep_phase <= sweep_phase + 3'd1;
  end

  assign prune_phase = sweep_phase;

  // Lead the coefficient read by two cycles
  always_ff @(posedge clock) begin
    if (reset)
      coef_active_delay <= '0;
    else
      coef_active_delay <= {coef_active_delay[0], sweep_active};
  end

  always_ff @(posedge clock) begin
    coef_phase_delay <= {coef_phase_delay[0], sweep_phase};
  end

  assign coef_read = coef_active_delay[1];
  assign coef_phase = coef_phase_delay[1];

  // Mark phases 0 and 7 at the lane sum
  always_ff @(posedge clock) begin
    if (reset) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[6:0], sweep_active && sweep_phase == 3'd0};
      last_delay <= {last_delay[6:0], sweep_active && sweep_phase == 3'd7};
    end
  end

  assign sum_first = first_delay[7];
  assign sum_last = last_delay[7];

  // Carry the capture mark of a take with its sweep to phase 7 at the lane sum.
  // A capture start clears the marks of earlier takes, so only the mark of the
  // capture in progress reaches the estimate.
  always_ff @(posedge clock) begin
    if (clear_mark)
      mark_delay <= {2'b00, take_mark};
    else
      mark_delay <= {mark_delay[1:0], take_mark};
  end

  always_ff @(posedge clock) begin
    if (clear_mark)
      sweep_mark <= 1'b0;
    else if (take_delay[2])
      sweep_mark <= mark_delay[2];
  end

  always_ff @(posedge clock) begin
    if (clear_mark)
      mark_last_delay <= '0;
    else
      mark_last_delay <= {mark_last_delay[6:0], sweep_active && sweep_phase == 3'd7 && sweep_mark};
  end

  assign sum_mark = mark_last_delay[7];

endmodule
