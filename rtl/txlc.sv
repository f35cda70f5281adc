// TXLC transmit-leakage canceller

module txlc #(
  parameter int LANES = 4
) (
  input  logic        car1_valid,
  input  logic [31:0] car1_data,
  input  logic        car2_valid,
  input  logic [31:0] car2_data,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                       core_reset_n;
  logic [1:0]                 core_reset_pipe;
  logic                       core_reset;
  logic                       reg_reset_n;
  logic [1:0]                 reg_reset_pipe;
  logic                       reg_reset;
  logic                       request;
  logic                       write_hold;
  logic [15:0]                address_hold;
  logic [23:0]                wdata_hold;
  logic                       ack_flag;
  logic                       access_pending;
  logic [31:0]                read_hold;
  logic                       enable;
  logic [2:0]                 active_set;
  logic [7:0]                 delay;
  logic [3:0]                 gap;
  logic                       capture_start;
  logic                       table_write;
  logic [2:0]                 table_phase;
  logic [2:0]                 table_lane;
  logic [4:0]                 table_square;
  logic [4:0]                 table_conjugate;
  logic [LANES-1:0]           stage_write;
  logic [23:0]                stage_data;
  logic                       coef_write_request;
  logic [5:0]                 coef_write_address;
  logic                       coef_write_granted;
  logic                       capture_read_request;
  logic [1:0]                 capture_read_memory;
  logic [7:0]                 capture_read_word;
  logic [1:0]                 capture_read_slot;
  logic                       capture_read_granted;
  logic [31:0]                capture_read_data;
  logic                       take;
  logic                       take_mark;
  logic                       sum_mark;
  logic                       estimate_mark;
  logic                       mismatch;
  logic                       early;
  logic                       history_shift;
  logic [2:0]                 prune_phase;
  logic                       coef_read;
  logic [2:0]                 coef_phase;
  logic                       sum_first;
  logic                       sum_last;
  logic                       held_valid;
  logic [31:0]                car1_aligned;
  logic [31:0]                car2_aligned;
  logic [31:0][19:0]          square_history;
  logic [31:0][19:0]          conjugate_history;
  logic [5:0]                 filled;
  logic [40*LANES-1:0]        square_index;
  logic [40*LANES-1:0]        conjugate_index;
  logic [LANES-1:0][19:0]     selected_square;
  logic [LANES-1:0][19:0]     selected_conjugate;
  logic [LANES-1:0][23:0]     stage;
  logic [LANES-1:0][23:0]     coefficient;
  logic [LANES-1:0][23:0]     term_i;
  logic [LANES-1:0][23:0]     term_q;
  logic                       estimate_valid;
  logic [31:0]                estimate;
  logic                       pairing;
  logic                       overflow;
  logic                       underrun;
  logic                       clip;
  logic                       busy;
  logic                       done;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Synchronize each reset in its own domain
  txlc_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  txlc_reset_sync u_reg_reset_sync (
    .clock       (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reg_reset_n)
  );

  // Retime each reset through two plain flip-flops of its domain. The first
  // samples the synchronizer output, which falls asynchronously, so that every
  // other flip-flop enters and leaves reset on the same edge through a timed path.
  always_ff @(posedge core_clk) begin
    core_reset_pipe <= {core_reset_pipe[0], core_reset_n};
  end

  always_ff @(posedge reg_clk) begin
    reg_reset_pipe <= {reg_reset_pipe[0], reg_reset_n};
  end

  assign core_reset = !core_reset_pipe[1];
  assign reg_reset = !reg_reset_pipe[1];

  // Register port on reg_clk
  txlc_reg_port u_reg_port (
    .clock        (reg_clk),
    .reset        (reg_reset),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .write_hold   (write_hold),
    .address_hold (address_hold),
    .wdata_hold   (wdata_hold),
    .ack_flag     (ack_flag),
    .read_hold    (read_hold)
  );

  // Registers
  txlc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clock                (core_clk),
    .reset                (core_reset),
    .request              (request),
    .write_hold           (write_hold),
    .address_hold         (address_hold),
    .wdata_hold           (wdata_hold),
    .ack_flag             (ack_flag),
    .access_pending       (access_pending),
    .read_hold            (read_hold),
    .enable               (enable),
    .active_set           (active_set),
    .delay                (delay),
    .gap                  (gap),
    .capture_start        (capture_start),
    .table_write          (table_write),
    .table_phase          (table_phase),
    .table_lane           (table_lane),
    .table_square         (table_square),
    .table_conjugate      (table_conjugate),
    .stage_write          (stage_write),
    .stage_data           (stage_data),
    .coef_write_request   (coef_write_request),
    .coef_write_address   (coef_write_address),
    .coef_write_granted   (coef_write_granted),
    .capture_read_request (capture_read_request),
    .capture_read_memory  (capture_read_memory),
    .capture_read_word    (capture_read_word),
    .capture_read_slot    (capture_read_slot),
    .capture_read_granted (capture_read_granted),
    .capture_read_data    (capture_read_data),
    .mismatch             (mismatch),
    .early                (early),
    .overflow             (overflow),
    .underrun             (underrun),
    .clip                 (clip),
    .pairing              (pairing),
    .busy                 (busy),
    .done                 (done),
    .square_index         (square_index),
    .conjugate_index      (conjugate_index),
    .stage                (stage)
  );

  // Sample slot and phases
  txlc_sequencer u_sequencer (
    .clock         (core_clk),
    .reset         (core_reset),
    .car1_valid    (car1_valid),
    .car2_valid    (car2_valid),
    .take_mark     (take_mark),
    .clear_mark    (capture_start),
    .take          (take),
    .mismatch      (mismatch),
    .early         (early),
    .history_shift (history_shift),
    .prune_phase   (prune_phase),
    .coef_read     (coef_read),
    .coef_phase    (coef_phase),
    .sum_first     (sum_first),
    .sum_last      (sum_last),
    .sum_mark      (sum_mark)
  );

  // Alignment ring
  txlc_ring u_ring (
    .clock        (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .car1_data    (car1_data),
    .car2_data    (car2_data),
    .take         (take),
    .delay        (delay),
    .held_valid   (held_valid),
    .car1_aligned (car1_aligned),
    .car2_aligned (car2_aligned)
  );

  // Square, conjugate and history
  txlc_history u_history (
    .clock             (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .car1_aligned      (car1_aligned),
    .car2_aligned      (car2_aligned),
    .shift             (history_shift),
    .square_history    (square_history),
    .conjugate_history (conjugate_history),
    .filled            (filled)
  );

  // Crossbar first stage beside the history
  txlc_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clock              (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .access_pending     (access_pending),
    .square_history     (square_history),
    .conjugate_history  (conjugate_history),
    .filled             (filled),
    .phase              (prune_phase),
    .table_write        (table_write),
    .table_phase        (table_phase),
    .table_lane         (table_lane),
    .table_square       (table_square),
    .table_conjugate    (table_conjugate),
    .square_index       (square_index),
    .conjugate_index    (conjugate_index),
    .selected_square    (selected_square),
    .selected_conjugate (selected_conjugate)
  );

  // Coefficient memory
  txlc_coef #(
    .LANES (LANES)
  ) u_coef (
    .clock          (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .access_pending (access_pending),
    .read           (coef_read),
    .phase          (coef_phase),
    .active_set     (active_set),
    .stage_write    (stage_write),
    .stage_data     (stage_data),
    .write_request  (coef_write_request),
    .write_address  (coef_write_address),
    .write_granted  (coef_write_granted),
    .stage          (stage),
    .coefficient    (coefficient)
  );

  // Multiplier lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    txlc_lane u_lane (
      .clock       (core_clk),
      .square      (selected_square[l]),
      .conjugate   (selected_conjugate[l]),
      .coefficient (coefficient[l]),
      .term_i      (term_i[l]),
      .term_q      (term_q[l])
    );
  end

  // Lane sum, accumulator and estimate
  txlc_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clock          (core_clk),
    .reset          (core_reset),
    .term_i         (term_i),
    .term_q         (term_q),
    .sum_first      (sum_first),
    .sum_last       (sum_last),
    .sum_mark       (sum_mark),
    .clear_mark     (capture_start),
    .estimate_valid (estimate_valid),
    .estimate_mark  (estimate_mark),
    .estimate       (estimate)
  );

  // Receive pairing and subtraction
  txlc_cancel u_cancel (
    .clock          (core_clk),
    .reset          (core_reset),
    .enable         (enable),
    .gap            (gap),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .pairing        (pairing),
    .overflow       (overflow),
    .underrun       (underrun),
    .clip           (clip)
  );

  // Capture
  txlc_capture u_capture (
    .clock           (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .start           (capture_start),
    .gap             (gap),
    .take            (take),
    .take_mark       (take_mark),
    .estimate_mark   (estimate_mark),
    .carrier_valid   (held_valid),
    .car1_aligned    (car1_aligned),
    .car2_aligned    (car2_aligned),
    .residual_valid  (res_valid),
    .residual_sample (res_data),
    .access_pending  (access_pending),
    .read_request    (capture_read_request),
    .read_memory     (capture_read_memory),
    .read_word       (capture_read_word),
    .read_slot       (capture_read_slot),
    .read_granted    (capture_read_granted),
    .read_data       (capture_read_data),
    .busy            (busy),
    .done            (done)
  );

endmodule
