// Square and conjugate history

module txlc_history (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [31:0]       car1_aligned,
  input  logic [31:0]       car2_aligned,
  input  logic              shift,
  output logic [31:0][19:0] square_history,
  output logic [31:0][19:0] conjugate_history,
  output logic [5:0]        filled
);

  logic signed [15:0] car1_i;
  logic signed [15:0] car1_q;
  logic signed [16:0] car1_sum;
  logic signed [16:0] car1_difference;
  logic signed [8:0]  difference_high;
  logic signed [8:0]  difference_low;
  logic signed [7:0]  car1_q_high;
  logic signed [8:0]  car1_q_low;
  logic signed [25:0] real_low_product;
  logic signed [24:0] imag_low_product;
  logic signed [25:0] real_high;
  logic signed [17:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [16:0] imag_low;
  logic signed [9:0]  conjugate_i;
  logic signed [9:0]  conjugate_q;
  logic signed [9:0]  conjugate_i_delayed;
  logic signed [9:0]  conjugate_q_delayed;
  logic signed [9:0]  conjugate_i_entry;
  logic signed [9:0]  conjugate_q_entry;
  logic signed [13:0] real_above;
  logic signed [13:0] imag_above;
  logic [1:0]         real_carry;
  logic [1:0]         imag_carry;
  logic [31:0][19:0]  square_next;
  logic [31:0][19:0]  conjugate_next;

  // Round a conjugate part to 10 bits
  function automatic logic signed [9:0] round_conjugate(input logic signed [16:0] value);
    logic signed [17:0] biased;
    logic signed [11:0] scaled;
    biased = 18'(value) + 18'sd32;
    scaled = 12'(biased >>> 6);
    if (scaled > 12'sd511)
      return 10'sd511;
    if (scaled < -12'sd512)
      return -10'sd512;
    return 10'(scaled);
  endfunction

  // Add the rounding carry and saturate a square part to 10 bits
  function automatic logic signed [9:0] round_square(input logic signed [13:0] above,
                                                     input logic [1:0] carry);
    logic signed [14:0] scaled;
    scaled = 15'(above) + 15'($signed({1'b0, carry}));
    if (scaled > 15'sd511)
      return 10'sd511;
    if (scaled < -15'sd512)
      return -10'sd512;
    return 10'(scaled);
  endfunction

  // Register the sum, difference and conjugate of the aligned pair
  always_ff @(posedge clock) begin
    car1_i <= car1_aligned[31:16];
    car1_q <= car1_aligned[15:0];
    car1_sum <= 17'($signed(car1_aligned[31:16])) + 17'($signed(car1_aligned[15:0]));
    car1_difference <= 17'($signed(car1_aligned[31:16])) - 17'($signed(car1_aligned[15:0]));
    conjugate_i <= round_conjugate(17'($signed(car2_aligned[31:16])));
    conjugate_q <= round_conjugate(-17'($signed(car2_aligned[15:0])));
  end

  // Split each square product into two partial products
  assign difference_high = car1_difference[16:8];
  assign difference_low = {1'b0, car1_difference[7:0]};
  assign car1_q_high = car1_q[15:8];
  assign car1_q_low = {1'b0, car1_q[7:0]};

  // Drop the low 8 bits of each low partial product, which never reach the rounding point
  assign real_low_product = car1_sum * difference_low;
  assign imag_low_product = car1_i * car1_q_low;

  always_ff @(posedge clock) begin
    real_high <= car1_sum * difference_high;
    real_low <= real_low_product[25:8];
    imag_high <= car1_i * car1_q_high;
    imag_low <= imag_low_product[24:8];
    conjugate_i_delayed <= conjugate_i;
    conjugate_q_delayed <= conjugate_q;
  end

  // Combine the partial products in two parts split at the rounding point.
  // The lower part, with half an LSB of the result added, passes a carry of
  // 0 to 2 into the upper part, so neither add is longer than 15 bits.
  always_ff @(posedge clock) begin
    real_above <= 14'($signed(real_high[25:13])) + 14'($signed(real_low[17:13]));
    imag_above <= 14'($signed(imag_high[24:12])) + 14'($signed(imag_low[16:12]));
    real_carry <= 2'(({2'b0, real_high[12:0]} + {2'b0, real_low[12:0]} + 15'd4096) >> 13);
    imag_carry <= 2'(({2'b0, imag_high[11:0]} + {2'b0, imag_low[11:0]} + 14'd2048) >> 12);
    conjugate_i_entry <= conjugate_i_delayed;
    conjugate_q_entry <= conjugate_q_delayed;
  end

  // Round into entry 0 and move every entry one place on
  assign square_next = {square_history[30:0], round_square(real_above, real_carry), round_square(imag_above, imag_carry)};
  assign conjugate_next = {conjugate_history[30:0], conjugate_i_entry, conjugate_q_entry};

  // Shift the line in groups of eight entries of one kind, each behind its
  // own clock gate. The squares and the conjugates are placed apart, so a
  // group of one kind keeps its clock tree local. The gate passes only the
  // shift's edges, so the entries need no hold path.
  for (genvar g = 0; g < 4; g++) begin : g_square
    logic             line_clock;
    logic [7:0][19:0] entry;

    txlc_clock_gate u_line_gate (
      .clock       (clock),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clock (line_clock)
    );

    always_ff @(posedge line_clock) begin
      entry <= square_next[8*g +: 8];
    end

    assign square_history[8*g +: 8] = entry;
  end

  for (genvar g = 0; g < 4; g++) begin : g_conjugate
    logic             line_clock;
    logic [7:0][19:0] entry;

    txlc_clock_gate u_line_gate (
      .clock       (clock),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clock (line_clock)
    );

    always_ff @(posedge line_clock) begin
      entry <= conjugate_next[8*g +: 8];
    end

    assign conjugate_history[8*g +: 8] = entry;
  end

  // Count entries filled since reset
  always_ff @(posedge clock) begin
    if (reset)
      filled <= 6'd0;
    else if (shift && filled != 6'd32)
      filled <= filled + 6'd1;
  end

endmodule
