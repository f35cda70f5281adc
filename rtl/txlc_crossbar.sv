// Basis crossbar and pruning table

module txlc_crossbar #(
  parameter int LANES = 4
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       access_pending,
  input  logic [31:0][19:0]          square_history,
  input  logic [31:0][19:0]          conjugate_history,
  input  logic [5:0]                 filled,
  input  logic [2:0]                 phase,
  input  logic                       table_write,
  input  logic [2:0]                 table_phase,
  input  logic [2:0]                 table_lane,
  input  logic [4:0]                 table_square,
  input  logic [4:0]                 table_conjugate,
  output logic [40*LANES-1:0]        square_index,
  output logic [40*LANES-1:0]        conjugate_index,
  output logic [LANES-1:0][19:0]     selected_square,
  output logic [LANES-1:0][19:0]     selected_conjugate
);

  logic [LANES-1:0][4:0] square_select;
  logic [LANES-1:0][4:0] conjugate_select;

  // Write the pruning table, entry p * LANES + l in 5-bit fields. Each lane's
  // entries sit behind a clock gate that opens only while a register access
  // is pending or the core is in reset, which covers every table write.
  for (genvar l = 0; l < LANES; l++) begin : g_table
    logic            table_clock;
    logic [7:0][4:0] square_entry;
    logic [7:0][4:0] conjugate_entry;

    txlc_clock_gate u_table_gate (
      .clock       (clock),
      .enable      (access_pending || reset),
      .test_enable (scan_en),
      .gated_clock (table_clock)
    );

    always_ff @(posedge table_clock) begin
      for (int p = 0; p < 8; p++) begin
        if (reset) begin
          square_entry[p] <= 5'd0;
          conjugate_entry[p] <= 5'd0;
        end else if (table_write && table_phase == 3'(p) && table_lane == 3'(l)) begin
          square_entry[p] <= table_square;
          conjugate_entry[p] <= table_conjugate;
        end
      end
    end

    for (genvar p = 0; p < 8; p++) begin : g_entry
      assign square_index[5*(LANES*p+l) +: 5] = square_entry[p];
      assign conjugate_index[5*(LANES*p+l) +: 5] = conjugate_entry[p];
    end
  end

  // Look up the indices one cycle ahead of the selection
  always_ff @(posedge clock) begin
    for (int l = 0; l < LANES; l++) begin
      square_select[l] <= square_index[5*(LANES*phase+l) +: 5];
      conjugate_select[l] <= conjugate_index[5*(LANES*phase+l) +: 5];
    end
  end

  // Select one entry of each kind per lane, zero where not yet filled
  always_ff @(posedge clock) begin
    for (int l = 0; l < LANES; l++) begin
      if ({1'b0, square_select[l]} < filled)
        selected_square[l] <= square_history[square_select[l]];
      else
        selected_square[l] <= 20'd0;
      if ({1'b0, conjugate_select[l]} < filled)
        selected_conjugate[l] <= conjugate_history[conjugate_select[l]];
      else
        selected_conjugate[l] <= 20'd0;
    end
  end

endmodule
