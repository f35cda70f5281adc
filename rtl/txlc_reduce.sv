// Lane sum, phase accumulator and estimate rounding

module txlc_reduce #(
  parameter int LANES = 4
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic [LANES-1:0][23:0] term_i,
  input  logic [LANES-1:0][23:0] term_q,
  input  logic                   sum_first,
  input  logic                   sum_last,
  input  logic                   sum_mark,
  input  logic                   clear_mark,
  output logic                   estimate_valid,
  output logic                   estimate_mark,
  output logic [31:0]            estimate
);

  localparam int SUM_WIDTH = 24 + $clog2(LANES);
  localparam int TOTAL_WIDTH = SUM_WIDTH + 1;
  localparam logic signed [23:0] ACCUMULATOR_MAX = 24'sh7fffff;
  localparam logic signed [23:0] ACCUMULATOR_MIN = 24'sh800000;

  logic signed [SUM_WIDTH-1:0] phase_sum_i;
  logic signed [SUM_WIDTH-1:0] phase_sum_q;
  logic signed [SUM_WIDTH-1:0] lane_sum_i;
  logic signed [SUM_WIDTH-1:0] lane_sum_q;
  logic signed [23:0]          accumulator_i;
  logic signed [23:0]          accumulator_q;
  logic                        accumulator_done;
  logic                        accumulator_mark;

  // Add a lane sum to the accumulator and saturate to 24 bits
  function automatic logic signed [23:0] accumulate(input logic signed [23:0] previous,
                                                    input logic signed [SUM_WIDTH-1:0] lane_sum);
    logic signed [TOTAL_WIDTH-1:0] total;
    total = TOTAL_WIDTH'(previous) + TOTAL_WIDTH'(lane_sum);
    if (total > TOTAL_WIDTH'(ACCUMULATOR_MAX))
      return ACCUMULATOR_MAX;
    if (total < TOTAL_WIDTH'(ACCUMULATOR_MIN))
      return ACCUMULATOR_MIN;
    return 24'(total);
  endfunction

  // Round the accumulator to a 16-bit estimate
  function automatic logic [15:0] round_estimate(input logic signed [23:0] value);
    logic signed [24:0] biased;
    logic signed [19:0] scaled;
    biased = 25'(value) + 25'sd16;
    scaled = 20'(biased >>> 5);
    if (scaled > 20'sd32767)
      return 16'h7fff;
    if (scaled < -20'sd32768)
      return 16'h8000;
    return 16'(scaled);
  endfunction

  // Sum the lane terms of one phase
  always_comb begin
    phase_sum_i = '0;
    phase_sum_q = '0;
    for (int l = 0; l < LANES; l++) begin
      phase_sum_i = phase_sum_i + SUM_WIDTH'($signed(term_i[l]));
      phase_sum_q = phase_sum_q + SUM_WIDTH'($signed(term_q[l]));
    end
  end

  always_ff @(posedge clock) begin
    lane_sum_i <= phase_sum_i;
    lane_sum_q <= phase_sum_q;
  end

  // Accumulate phases 0 to 7, restarting at phase 0
  always_ff @(posedge clock) begin
    accumulator_i <= accumulate(sum_first ? 24'sd0 : accumulator_i, lane_sum_i);
    accumulator_q <= accumulate(sum_first ? 24'sd0 : accumulator_q, lane_sum_q);
  end

  // Round after phase 7
  always_ff @(posedge clock) begin
    if (reset) begin
      accumulator_done <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      accumulator_done <= sum_last;
      estimate_valid <= accumulator_done;
    end
  end

  // Keep the capture mark beside the estimate
  always_ff @(posedge clock) begin
    if (clear_mark) begin
      accumulator_mark <= 1'b0;
      estimate_mark <= 1'b0;
    end else begin
      accumulator_mark <= sum_mark;
      estimate_mark <= accumulator_mark;
    end
  end

  always_ff @(posedge clock) begin
    estimate <= {round_estimate(accumulator_i), round_estimate(accumulator_q)};
  end

endmodule
