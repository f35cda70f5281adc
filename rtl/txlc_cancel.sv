// Estimate queue and canceller

module txlc_cancel (
  input  logic        clock,
  input  logic        reset,
  input  logic        enable,
  input  logic [3:0]  gap,
  input  logic        estimate_valid,
  input  logic [31:0] estimate,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        pairing,
  output logic        overflow,
  output logic        underrun,
  output logic        clip
);

  logic        rx_valid_input;
  logic [31:0] rx_data_input;
  logic [1:0]  queue_count;
  logic [31:0] queue_head;
  logic [31:0] queue_middle;
  logic [31:0] queue_tail;
  logic        listening;
  logic        receive_seen;
  logic        armed;
  logic [3:0]  gap_count;
  logic        pair_now;
  logic        pop;
  logic        push;
  logic [1:0]  remaining;
  logic        use_estimate;

  // Subtract and saturate to 16 bits
  function automatic logic [15:0] cancel(input logic signed [15:0] sample,
                                         input logic signed [15:0] estimate_part);
    logic signed [16:0] difference;
    difference = 17'(sample) - 17'(estimate_part);
    if (difference > 17'sd32767)
      return 16'h7fff;
    if (difference < -17'sd32768)
      return 16'h8000;
    return 16'(difference);
  endfunction

  // Flag a subtraction that the saturation limits
  function automatic logic saturates(input logic signed [15:0] sample,
                                     input logic signed [15:0] estimate_part);
    logic signed [16:0] difference;
    difference = 17'(sample) - 17'(estimate_part);
    return difference > 17'sd32767 || difference < -17'sd32768;
  endfunction

  // Register the receive samples at the south pins
  always_ff @(posedge clock) begin
    if (reset)
      rx_valid_input <= 1'b0;
    else
      rx_valid_input <= rx_valid;
  end

  always_ff @(posedge clock) begin
    rx_data_input <= rx_data;
  end

  // Queue estimates only from the first one after a receive sample. The input
  // register holds a receive sample one cycle after the pins, so an estimate in
  // that same cycle is already later than the sample.
  assign receive_seen = listening || rx_valid_input;

  // Pair from the first receive sample at least G cycles after the first estimate
  assign pair_now = enable && (pairing || (armed && gap_count >= gap));
  assign pop = rx_valid_input && pair_now && queue_count != 2'd0;
  assign push = enable && estimate_valid && receive_seen;
  assign remaining = queue_count - {1'b0, pop};
  assign use_estimate = pair_now && queue_count != 2'd0;
  assign underrun = rx_valid_input && pair_now && queue_count == 2'd0;

  // Clip when a paired receive sample saturates in I or in Q
  assign clip = pop && (saturates(rx_data_input[31:16], queue_head[31:16]) ||
                        saturates(rx_data_input[15:0], queue_head[15:0]));

  // Overflow one cycle after the third estimate is queued, unless the receive
  // sample at the pins in the estimate's own cycle takes from the queue. That
  // sample reaches the input register one cycle after the estimate register,
  // so the queue holds a third entry for that one cycle.
  assign overflow = queue_count == 2'd3 && !pop;

  // Empty the queue on an overflow and wait for the receive stream again
  always_ff @(posedge clock) begin
    if (reset || !enable || overflow) begin
      queue_count <= 2'd0;
      listening <= 1'b0;
      armed <= 1'b0;
      gap_count <= 4'd0;
      pairing <= 1'b0;
    end else begin
      queue_count <= remaining + {1'b0, push};
      if (receive_seen)
        listening <= 1'b1;
      if (push && !armed)
        armed <= 1'b1;
      if (armed && gap_count != 4'd15)
        gap_count <= gap_count + 4'd1;
      if (rx_valid_input && pair_now)
        pairing <= 1'b1;
    end
  end

  // Move the queue
  always_ff @(posedge clock) begin
    if (pop) begin
      queue_head <= queue_middle;
      queue_middle <= queue_tail;
    end
    if (push && remaining == 2'd0)
      queue_head <= estimate;
    if (push && remaining == 2'd1)
      queue_middle <= estimate;
    if (push && remaining == 2'd2)
      queue_tail <= estimate;
  end

  // Register the residual
  always_ff @(posedge clock) begin
    if (reset)
      res_valid <= 1'b0;
    else
      res_valid <= rx_valid_input;
  end

  always_ff @(posedge clock) begin
    if (use_estimate) begin
      res_data[31:16] <= cancel(rx_data_input[31:16], queue_head[31:16]);
      res_data[15:0] <= cancel(rx_data_input[15:0], queue_head[15:0]);
    end else begin
      res_data <= rx_data_input;
    end
  end

endmodule
