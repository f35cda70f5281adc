// Control and status registers

module txlc_regs #(
  parameter int LANES = 4
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       request,
  input  logic                       write_hold,
  input  logic [15:0]                address_hold,
  input  logic [23:0]                wdata_hold,
  output logic                       ack_flag,
  output logic                       access_pending,
  output logic [31:0]                read_hold,
  output logic                       enable,
  output logic [2:0]                 active_set,
  output logic [7:0]                 delay,
  output logic [3:0]                 gap,
  output logic                       capture_start,
  output logic                       table_write,
  output logic [2:0]                 table_phase,
  output logic [2:0]                 table_lane,
  output logic [4:0]                 table_square,
  output logic [4:0]                 table_conjugate,
  output logic [LANES-1:0]           stage_write,
  output logic [23:0]                stage_data,
  output logic                       coef_write_request,
  output logic [5:0]                 coef_write_address,
  input  logic                       coef_write_granted,
  output logic                       capture_read_request,
  output logic [1:0]                 capture_read_memory,
  output logic [7:0]                 capture_read_word,
  output logic [1:0]                 capture_read_slot,
  input  logic                       capture_read_granted,
  input  logic [31:0]                capture_read_data,
  input  logic                       mismatch,
  input  logic                       early,
  input  logic                       overflow,
  input  logic                       underrun,
  input  logic                       clip,
  input  logic                       pairing,
  input  logic                       busy,
  input  logic                       done,
  input  logic [40*LANES-1:0]        square_index,
  input  logic [40*LANES-1:0]        conjugate_index,
  input  logic [LANES-1:0][23:0]     stage
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_ALIGN = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_CAPTURE = 16'h0004;
  localparam logic [15:0] ADDRESS_COEF_WRITE = 16'h0005;
  localparam logic [15:0] ADDRESS_COEF_STAGE = 16'h0010;
  localparam logic [15:0] ADDRESS_PRUNE = 16'h0100;

  logic        request_sync;
  logic        pending;
  logic        capture_wait;
  logic        capture_read;
  logic        coef_write;
  logic        access_done;
  logic        register_write;
  logic        is_prune;
  logic [4:0]  sticky;
  logic [4:0]  status_clear;
  logic [31:0] register_value;
  logic [31:0] read_value;

  // Synchronize the request level
  txlc_sync u_request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Decode the held address
  assign capture_read = !write_hold && address_hold[15:12] == 4'h1 && address_hold[11:10] != 2'd3;
  assign coef_write = write_hold && address_hold == ADDRESS_COEF_WRITE;
  assign is_prune = address_hold[15:6] == ADDRESS_PRUNE[15:6] && 32'(address_hold[2:0]) < LANES;

  // Perform the access once the core is out of reset. Every access qualifies
  // with the synchronized request in the cycle it is performed, so a waiting
  // access is dropped when the request falls and is never resumed with the
  // address or data of a later request.
  assign pending = request_sync && !ack_flag && !reset;
  assign capture_read_request = pending && capture_read && !capture_wait;
  assign coef_write_request = pending && coef_write;

  always_comb begin
    if (capture_read)
      access_done = pending && capture_wait;
    else if (coef_write)
      access_done = pending && coef_write_granted;
    else
      access_done = pending;
  end

  // Strobe register writes from the request alone, since no register address waits
  assign register_write = pending && write_hold;
  assign access_pending = pending;

  always_ff @(posedge clock) begin
    if (reset)
      capture_wait <= 1'b0;
    else
      capture_wait <= capture_read_request && capture_read_granted;
  end

  assign capture_read_memory = address_hold[11:10];
  assign capture_read_word = address_hold[9:2];
  assign capture_read_slot = address_hold[1:0];
  assign coef_write_address = wdata_hold[5:0];

  // Raise the acknowledge until the request falls. Neither the flag nor the
  // read data hold takes the core reset, so an access performed before a reset
  // is still acknowledged with its own data.
  always_ff @(posedge clock) begin
    if (!request_sync)
      ack_flag <= 1'b0;
    else if (access_done)
      ack_flag <= 1'b1;
  end

  // Track the read data until the acknowledge flag rises, so the hold keeps
  // the value of the cycle that performs the access. Its enable leaves out the
  // core reset and the access decode, which arrive late, and the port takes
  // the hold only after the flag.
  always_ff @(posedge clock) begin
    if (request_sync && !ack_flag)
      read_hold <= read_value;
  end

  // Write the control registers
  always_ff @(posedge clock) begin
    if (reset) begin
      enable <= 1'b0;
      active_set <= 3'd0;
      delay <= 8'd0;
      gap <= 4'd0;
    end else if (register_write && address_hold == ADDRESS_CTRL) begin
      enable <= wdata_hold[0];
      active_set <= wdata_hold[6:4];
    end else if (register_write && address_hold == ADDRESS_ALIGN) begin
      delay <= wdata_hold[7:0];
      gap <= wdata_hold[19:16];
    end
  end

  // Keep sticky status bits until written with 1
  assign status_clear = (register_write && address_hold == ADDRESS_STATUS) ? wdata_hold[4:0] : 5'd0;

  always_ff @(posedge clock) begin
    if (reset)
      sticky <= 5'd0;
    else
      sticky <= (sticky & ~status_clear) | {clip, underrun, overflow, early, mismatch};
  end

  // Strobe the capture, table and staging writes
  assign capture_start = register_write && address_hold == ADDRESS_CAPTURE && wdata_hold[0];
  assign table_write = register_write && is_prune;
  assign table_phase = address_hold[5:3];
  assign table_lane = address_hold[2:0];
  assign table_square = wdata_hold[4:0];
  assign table_conjugate = wdata_hold[12:8];
  assign stage_data = wdata_hold[23:0];

  always_comb begin
    for (int l = 0; l < LANES; l++)
      stage_write[l] = register_write && address_hold == ADDRESS_COEF_STAGE + 16'(l);
  end

  // Select the register read data
  always_comb begin
    register_value = 32'd0;
    if (address_hold == ADDRESS_ID)
      register_value = {24'h54584c, 8'(LANES)};
    if (address_hold == ADDRESS_CTRL)
      register_value = {25'd0, active_set, 3'd0, enable};
    if (address_hold == ADDRESS_ALIGN)
      register_value = {12'd0, gap, 8'd0, delay};
    if (address_hold == ADDRESS_STATUS)
      register_value = {21'd0, done, busy, pairing, 3'd0, sticky};
    for (int l = 0; l < LANES; l++) begin
      if (address_hold == ADDRESS_COEF_STAGE + 16'(l))
        register_value = {8'd0, stage[l]};
    end
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (address_hold == ADDRESS_PRUNE + 16'(8 * p + l))
          register_value = {19'd0, conjugate_index[5*(LANES*p+l) +: 5], 3'd0, square_index[5*(LANES*p+l) +: 5]};
      end
    end
  end

  // Put the late capture data behind a single mux
  assign read_value = capture_read ? capture_read_data : register_value;

endmodule
