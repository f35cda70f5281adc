// Coefficient memory and write slot

module txlc_coef #(
  parameter int LANES = 4
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   access_pending,
  input  logic                   read,
  input  logic [2:0]             phase,
  input  logic [2:0]             active_set,
  input  logic [LANES-1:0]       stage_write,
  input  logic [23:0]            stage_data,
  input  logic                   write_request,
  input  logic [5:0]             write_address,
  output logic                   write_granted,
  output logic [LANES-1:0][23:0] stage,
  output logic [LANES-1:0][23:0] coefficient
);

  logic [LANES-1:0] stage_clock;
  logic [2:0]       sweep_set;
  logic [2:0]       read_set;
  logic             ram_enable;
  logic [5:0]       ram_address;
  logic [255:0]     ram_write_data;
  logic [255:0]     ram_read_data;
  logic             ram_clock;

  // Stage one word per lane behind its own clock gate
  for (genvar l = 0; l < LANES; l++) begin : g_stage
    txlc_clock_gate u_stage_gate (
      .clock       (clock),
      .enable      (stage_write[l] || reset),
      .test_enable (scan_en),
      .gated_clock (stage_clock[l])
    );

    logic [23:0] stage_word;

    always_ff @(posedge stage_clock[l]) begin
      if (reset)
        stage_word <= 24'd0;
      else
        stage_word <= stage_data;
    end

    assign stage[l] = stage_word;
  end

  // Hold the active set from phase 0 to the end of the sweep
  assign read_set = (phase == 3'd0) ? active_set : sweep_set;

  always_ff @(posedge clock) begin
    if (read && phase == 3'd0)
      sweep_set <= active_set;
  end

  // Write only in a cycle with no phase read
  assign write_granted = write_request && !read;
  assign ram_enable = read || write_granted;
  assign ram_address = write_granted ? write_address : {read_set, phase};
  assign ram_write_data = 256'(stage);

  // Clock the memory in its phase reads and while a register access is
  // pending, which covers every coefficient write
  txlc_clock_gate u_ram_gate (
    .clock       (clock),
    .enable      (read || access_pending),
    .test_enable (scan_en),
    .gated_clock (ram_clock)
  );

  txlc_ram_64x256 u_coef_ram (
    .clock        (ram_clock),
    .chip_enable  (ram_enable),
    .write_enable (write_granted),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Register each lane's word on its way out
  always_ff @(posedge clock) begin
    for (int l = 0; l < LANES; l++)
      coefficient[l] <= ram_read_data[24*l +: 24];
  end

endmodule
