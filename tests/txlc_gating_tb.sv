// TXLC clock gating testbench

`timescale 1ns/1ps

module txlc_gating_tb;

  localparam int LANES = 4;
  localparam int ESTIMATE_LATENCY = 22;
  localparam int CAPTURE_SAMPLES = 1024;
  localparam real STREAM_PERIOD = 1062.5 / 122.88;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_ALIGN = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0004;
  localparam logic [15:0] ADDR_COEF_WRITE = 16'h0005;
  localparam logic [15:0] ADDR_COEF_STAGE = 16'h0010;
  localparam logic [15:0] ADDR_PRUNE = 16'h0100;
  localparam logic [15:0] ADDR_CAP_CAR1 = 16'h1000;
  localparam logic [15:0] ADDR_CAP_CAR2 = 16'h1400;
  localparam logic [15:0] ADDR_CAP_RES = 16'h1800;

  localparam logic [31:0] BUSY = 32'h0000_0200;
  localparam logic [31:0] DONE = 32'h0000_0400;

  // Clocks
  real core_period = 0.941176;
  real reg_period = 5.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // Design
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        car1_valid = 1'b0;
  logic [31:0] car1_data = '0;
  logic        car2_valid = 1'b0;
  logic [31:0] car2_data = '0;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic        res_valid;
  logic [31:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  txlc dut (
    .car1_valid (car1_valid),
    .car1_data  (car1_data),
    .car2_valid (car2_valid),
    .car2_data  (car2_data),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Cycle count
  longint cycle = 0;

  always @(posedge core_clk)
    cycle = cycle + 1;

  // Results
  string  test_name = "gated_history";
  int     errors = 0;
  int     residuals_checked = 0;
  int     residuals_paired = 0;
  int     register_reads = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, text);
    if (errors == 20) begin
      $display("BENCH FAIL %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] random_sample(input int amplitude);
    int i;
    int q;
    i = random_range(-amplitude, amplitude);
    q = random_range(-amplitude, amplitude);
    return {16'(i), 16'(q)};
  endfunction

  // Number formats
  function automatic longint saturate(input longint value, input int bits);
    longint top;
    top = (longint'(1) << (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic longint round_to(input longint value, input int shift, input int bits);
    return saturate((value + (longint'(1) << (shift - 1))) >>> shift, bits);
  endfunction

  function automatic longint part_i(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint part_q(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic logic [31:0] join_parts(input longint i, input longint q);
    return {16'(i), 16'(q)};
  endfunction

  function automatic logic [31:0] subtract(input logic [31:0] rx, input logic [31:0] estimate);
    return join_parts(saturate(part_i(rx) - part_i(estimate), 16),
                      saturate(part_q(rx) - part_q(estimate), 16));
  endfunction

  // Model state, cleared by each core reset
  logic [31:0] taken_car1[$];
  logic [31:0] taken_car2[$];
  longint      taken_cycle[$];
  longint      square_i[32];
  longint      square_q[32];
  longint      conjugate_i[32];
  longint      conjugate_q[32];
  logic [4:0]  prune_square[8][LANES];
  logic [4:0]  prune_conjugate[8][LANES];
  logic [23:0] stage_model[LANES];
  logic [23:0] coef_model[64][LANES];
  logic        coef_known[64];
  logic [2:0]  active_set = '0;
  logic [7:0]  delay = '0;
  logic [3:0]  gap = '0;
  logic        enabled = 1'b0;

  // Stream schedule and expectations, by pin cycle
  logic [31:0] estimate_at[longint];
  logic [31:0] rx_at[longint];
  logic [31:0] expect_at[longint];
  logic        paired_at[longint];
  longint      last_take = -1000;
  longint      core_ready = 0;
  int          rx_delay = 0;
  int          segment_first = 0;

  // Estimate queue and pairing
  localparam int IDLE = 0;
  localparam int WAIT = 1;
  localparam int ARMED = 2;
  localparam int QUEUED = 3;

  int          pair_state = IDLE;
  longint      first_queued = 0;
  logic        pairing = 1'b0;
  logic [31:0] queue[$];

  // Capture record of the model
  logic        capture_armed = 1'b0;
  logic        capture_running = 1'b0;
  longint      capture_usable = 0;
  logic [31:0] record_car1[$];
  logic [31:0] record_car2[$];
  logic [31:0] record_residual[$];
  longint      record_car_stored[$];
  longint      record_residual_stored[$];

  task automatic clear_model();
    taken_car1.delete();
    taken_car2.delete();
    taken_cycle.delete();
    for (int k = 0; k < 32; k++) begin
      square_i[k] = 0;
      square_q[k] = 0;
      conjugate_i[k] = 0;
      conjugate_q[k] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < LANES; l++) begin
        prune_square[p][l] = '0;
        prune_conjugate[p][l] = '0;
      end
    end
    for (int l = 0; l < LANES; l++)
      stage_model[l] = '0;
    active_set = '0;
    delay = '0;
    gap = '0;
    enabled = 1'b0;
    pair_state = IDLE;
    pairing = 1'b0;
    queue.delete();
    estimate_at.delete();
    rx_at.delete();
    last_take = -1000;
    capture_armed = 1'b0;
    capture_running = 1'b0;
  endtask

  // Estimate of one sweep from the model's history, table and active set
  function automatic logic [31:0] sweep_estimate();
    longint accumulator_i;
    longint accumulator_q;
    longint sum_i;
    longint sum_q;
    longint basis_i;
    longint basis_q;
    longint weight_i;
    longint weight_q;
    longint s_i;
    longint s_q;
    longint c_i;
    longint c_q;
    int     word;
    accumulator_i = 0;
    accumulator_q = 0;
    for (int p = 0; p < 8; p++) begin
      word = 8 * int'(active_set) + p;
      sum_i = 0;
      sum_q = 0;
      for (int l = 0; l < LANES; l++) begin
        s_i = square_i[prune_square[p][l]];
        s_q = square_q[prune_square[p][l]];
        c_i = conjugate_i[prune_conjugate[p][l]];
        c_q = conjugate_q[prune_conjugate[p][l]];
        basis_i = round_to(s_i * c_i - s_q * c_q, 9, 11);
        basis_q = round_to(s_i * c_q + s_q * c_i, 9, 11);
        weight_i = longint'($signed(coef_model[word][l][23:12]));
        weight_q = longint'($signed(coef_model[word][l][11:0]));
        sum_i = sum_i + basis_i * weight_i - basis_q * weight_q;
        sum_q = sum_q + basis_i * weight_q + basis_q * weight_i;
      end
      accumulator_i = saturate(accumulator_i + sum_i, 24);
      accumulator_q = saturate(accumulator_q + sum_q, 24);
    end
    return join_parts(round_to(accumulator_i, 5, 16), round_to(accumulator_q, 5, 16));
  endfunction

  // Take a carrier pair: ring, history shift, sweep and capture record
  task automatic model_take(input longint at, input logic [31:0] data1, input logic [31:0] data2);
    int          number;
    int          source;
    logic [31:0] aligned1;
    logic [31:0] aligned2;
    number = taken_car1.size();
    taken_car1.push_back(data1);
    taken_car2.push_back(data2);
    taken_cycle.push_back(at);
    last_take = at;
    source = number - int'(delay);
    aligned1 = source >= 0 ? taken_car1[source] : 32'd0;
    aligned2 = source >= 0 ? taken_car2[source] : 32'd0;

    for (int k = 31; k > 0; k--) begin
      square_i[k] = square_i[k-1];
      square_q[k] = square_q[k-1];
      conjugate_i[k] = conjugate_i[k-1];
      conjugate_q[k] = conjugate_q[k-1];
    end
    square_i[0] = round_to((part_i(aligned1) + part_q(aligned1)) * (part_i(aligned1) - part_q(aligned1)), 21, 10);
    square_q[0] = round_to(2 * part_i(aligned1) * part_q(aligned1), 21, 10);
    conjugate_i[0] = round_to(part_i(aligned2), 6, 10);
    conjugate_q[0] = round_to(-part_q(aligned2), 6, 10);

    for (int p = 0; p < 8; p++) begin
      if (!coef_known[8 * int'(active_set) + p])
        fail($sformatf("sweep of the sample at %0d reads coefficient word %0d, which the test never wrote",
                       at, 8 * int'(active_set) + p));
    end
    estimate_at[at + ESTIMATE_LATENCY] = sweep_estimate();

    if (capture_armed) begin
      capture_armed = 1'b0;
      capture_running = 1'b1;
      capture_usable = at + ESTIMATE_LATENCY;
    end
    if (capture_running && record_car1.size() < CAPTURE_SAMPLES) begin
      record_car1.push_back(aligned1);
      record_car2.push_back(aligned2);
      if (record_car1.size() % 4 == 0)
        repeat (4) record_car_stored.push_back(at + 12);
    end
    // Plan the receive sample of the carrier whose estimate this sweep makes
    if (rx_delay > 0 && source >= segment_first)
      rx_at[taken_cycle[source] + rx_delay] = random_sample(32767);
  endtask

  // Queue estimates and pair receive samples in one pin cycle
  task automatic model_cycle(input longint at);
    logic        has_rx;
    logic        takes;
    logic        overflow;
    logic [31:0] residual;
    has_rx = rx_at.exists(at);
    takes = has_rx && pair_state == QUEUED && queue.size() > 0
            && (pairing || at >= first_queued + longint'(gap));
    overflow = 1'b0;
    if (estimate_at.exists(at)) begin
      if (pair_state == ARMED) begin
        pair_state = QUEUED;
        first_queued = at;
        queue.push_back(estimate_at[at]);
      end else if (pair_state == QUEUED && queue.size() < 2 + (takes ? 1 : 0)) begin
        queue.push_back(estimate_at[at]);
      end else if (pair_state == QUEUED) begin
        fail($sformatf("model: the estimate of cycle %0d finds the queue full; the test's D and G are wrong", at));
        overflow = 1'b1;
        queue.delete();
        pair_state = WAIT;
        pairing = 1'b0;
      end
      estimate_at.delete(at);
    end
    if (has_rx) begin
      if (pair_state == WAIT && !overflow)
        pair_state = ARMED;
      if (pair_state == QUEUED && !pairing && at >= first_queued + longint'(gap))
        pairing = 1'b1;
      paired_at[at + 2] = 1'b0;
      if (pairing && queue.size() > 0) begin
        residual = subtract(rx_at[at], queue.pop_front());
        paired_at[at + 2] = 1'b1;
      end else begin
        if (pairing)
          fail($sformatf("model: the receive sample of cycle %0d finds the queue empty; the test's D and G are wrong", at));
        residual = rx_at[at];
      end
      expect_at[at + 2] = residual;
      if (capture_running && at >= capture_usable + longint'(gap)
          && record_residual.size() < CAPTURE_SAMPLES) begin
        record_residual.push_back(residual);
        if (record_residual.size() % 4 == 0)
          repeat (4) record_residual_stored.push_back(at + 14);
      end
      rx_at.delete(at);
    end
  endtask

  // Residual check in every cycle
  logic checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      if (expect_at.exists(cycle)) begin
        if (!res_valid)
          fail($sformatf("no residual for the receive sample of cycle %0d", cycle - 2));
        else if (res_data !== expect_at[cycle])
          fail($sformatf("receive sample of cycle %0d: residual 0x%08x, model 0x%08x%s", cycle - 2,
                         res_data, expect_at[cycle], paired_at[cycle] ? " (paired)" : " (unchanged)"));
        residuals_checked = residuals_checked + 1;
        if (paired_at[cycle])
          residuals_paired = residuals_paired + 1;
        expect_at.delete(cycle);
        paired_at.delete(cycle);
      end else if (res_valid) begin
        fail($sformatf("residual 0x%08x with no receive sample 2 cycles before", res_data));
      end
    end
  end

  // Stream driver
  typedef struct {
    longint      at;
    logic        valid1;
    logic        valid2;
    logic [31:0] data1;
    logic [31:0] data2;
  } carrier_t;

  carrier_t carriers[$];

  task automatic idle_inputs();
    car1_valid = 1'b0;
    car2_valid = 1'b0;
    rx_valid = 1'b0;
    car1_data = next_random();
    car2_data = next_random();
    rx_data = next_random();
  endtask

  // Drive the planned carriers and the receive samples that follow them,
  // then wait until the last residual is out
  task automatic run_stream();
    longint at;
    while (carriers.size() > 0 || rx_at.size() > 0 || estimate_at.size() > 0 || expect_at.size() > 0) begin
      @(negedge core_clk);
      at = cycle;
      idle_inputs();
      if (carriers.size() > 0 && carriers[0].at == at) begin
        car1_valid = carriers[0].valid1;
        car2_valid = carriers[0].valid2;
        car1_data = carriers[0].data1;
        car2_data = carriers[0].data2;
        if (carriers[0].valid1 && at - last_take >= 8 && at >= core_ready)
          model_take(at, carriers[0].data1, carriers[0].data2);
        void'(carriers.pop_front());
      end else if (carriers.size() > 0 && carriers[0].at < at) begin
        fail($sformatf("carrier sample planned for %0d passed", carriers[0].at));
        void'(carriers.pop_front());
      end
      if (rx_at.exists(at)) begin
        rx_valid = 1'b1;
        rx_data = rx_at[at];
      end
      model_cycle(at);
    end
    @(negedge core_clk);
    idle_inputs();
    repeat (8) @(negedge core_clk);
  endtask

  // Plan carriers at 122.88 MS/s from a cycle
  task automatic plan_carriers(input longint origin, input int count, input int amplitude);
    carrier_t item;
    for (int n = 0; n < count; n++) begin
      item.at = origin + longint'($floor(n * STREAM_PERIOD + 0.3));
      item.valid1 = 1'b1;
      item.valid2 = 1'b1;
      item.data1 = random_sample(amplitude);
      item.data2 = random_sample(amplitude);
      carriers.push_back(item);
    end
  endtask

  // Register master
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited = waited + 1;
    end while (!reg_ack && waited < 200);
    rdata = reg_rdata;
    if (!reg_ack)
      fail($sformatf("no acknowledge for the access to 0x%04x after %0d reg_clk cycles", addr, waited));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 8) begin
      @(negedge reg_clk);
      waited = waited + 1;
    end
    if (reg_ack)
      fail($sformatf("reg_ack stays high after the access to 0x%04x", addr));
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
  endtask

  task automatic check_register(input logic [15:0] addr, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    register_reads = register_reads + 1;
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: read of 0x%04x gave 0x%08x, expected 0x%08x (mask 0x%08x)", what, addr, rdata,
                     expected, mask));
  endtask

  // Program the pruning table and keep it in the model
  task automatic write_table(input int kind);
    int square_order[32];
    int conjugate_order[32];
    int write_order[8 * LANES];
    int swap;
    int other;
    int entry;
    for (int k = 0; k < 32; k++) begin
      square_order[k] = k;
      conjugate_order[k] = k;
    end

    // Shuffle both index orders, so every entry of each history line is selected once
    for (int k = 31; k > 0; k--) begin
      other = random_range(0, k);
      swap = square_order[k];
      square_order[k] = square_order[other];
      square_order[other] = swap;
      other = random_range(0, k);
      swap = conjugate_order[k];
      conjugate_order[k] = conjugate_order[other];
      conjugate_order[other] = swap;
    end
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (kind == 0) begin
          prune_square[p][l] = 5'(square_order[LANES * p + l]);
          prune_conjugate[p][l] = 5'(conjugate_order[LANES * p + l]);
        end else begin
          prune_square[p][l] = 5'(random_range(0, 31));
          prune_conjugate[p][l] = 5'(random_range(0, 31));
        end
      end
    end

    // Write the entries in a shuffled order, so that a write that also lands
    // in another entry is not hidden by that entry's own later write
    for (int k = 0; k < 8 * LANES; k++)
      write_order[k] = k;
    for (int k = 8 * LANES - 1; k > 0; k--) begin
      other = random_range(0, k);
      swap = write_order[k];
      write_order[k] = write_order[other];
      write_order[other] = swap;
    end
    for (int k = 0; k < 8 * LANES; k++) begin
      entry = write_order[k];
      write_register(ADDR_PRUNE + 16'(8 * (entry / LANES) + entry % LANES),
                     {19'd0, prune_conjugate[entry / LANES][entry % LANES], 3'd0,
                      prune_square[entry / LANES][entry % LANES]});
    end
  endtask

  // Read every table address, lanes 4 to 7 included, against the model
  task automatic check_table(input string what);
    logic [31:0] expected;
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 8; l++) begin
        if (l < LANES)
          expected = {19'd0, prune_conjugate[p][l], 3'd0, prune_square[p][l]};
        else
          expected = 32'd0;
        check_register(ADDR_PRUNE + 16'(8 * p + l), expected, '1, what);
      end
    end
  endtask

  // Write the eight words of a coefficient set through the staging registers
  task automatic write_set(input int set, input int range);
    logic [23:0] value;
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < LANES; l++) begin
        value = {12'(random_range(-range, range)), 12'(random_range(-range, range))};
        write_register(ADDR_COEF_STAGE + 16'(l), {8'd0, value});
        stage_model[l] = value;
      end
      write_register(ADDR_COEF_WRITE, 32'(8 * set + p));
      for (int l = 0; l < LANES; l++)
        coef_model[8 * set + p][l] = stage_model[l];
      coef_known[8 * set + p] = 1'b1;
    end
    for (int l = 0; l < LANES; l++)
      check_register(ADDR_COEF_STAGE + 16'(l), {8'd0, stage_model[l]}, '1, "staging");
  endtask

  // Set D and G, then clear and set the enable so that pairing starts afresh
  task automatic configure(input int new_delay, input int new_gap, input int set, input int receive_delay);
    write_register(ADDR_CTRL, {25'd0, 3'(set), 4'd0});
    enabled = 1'b0;
    pair_state = IDLE;
    write_register(ADDR_ALIGN, {12'd0, 4'(new_gap), 8'd0, 8'(new_delay)});
    delay = 8'(new_delay);
    gap = 4'(new_gap);
    write_register(ADDR_CTRL, {25'd0, 3'(set), 4'd1});
    active_set = 3'(set);
    enabled = 1'b1;
    pair_state = WAIT;
    pairing = 1'b0;
    queue.delete();
    rx_delay = receive_delay;
    segment_first = taken_car1.size();
    check_register(ADDR_ALIGN, {12'd0, 4'(new_gap), 8'd0, 8'(new_delay)}, '1, "align");
    check_register(ADDR_CTRL, {25'd0, 3'(set), 4'd1}, '1, "control");
  endtask

  // Core reset while the stream is quiet
  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    clear_model();
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_ready = cycle + 4;
    repeat (6) @(negedge core_clk);
  endtask

  // Register reads in traffic: table entries, staging, identity and capture words
  logic background = 1'b0;
  int   background_reads = 0;
  int   capture_reads = 0;

  task automatic read_in_traffic(input logic with_capture);
    int          choice;
    int          k;
    logic [31:0] expected;
    while (background) begin
      choice = random_range(0, 9);
      if (choice < 4) begin
        k = random_range(0, 63);
        if (k % 8 < LANES)
          expected = {19'd0, prune_conjugate[k / 8][k % 8], 3'd0, prune_square[k / 8][k % 8]};
        else
          expected = 32'd0;
        check_register(ADDR_PRUNE + 16'(k), expected, '1, "table in traffic");
      end else if (choice < 5) begin
        k = random_range(0, LANES - 1);
        check_register(ADDR_COEF_STAGE + 16'(k), {8'd0, stage_model[k]}, '1, "staging in traffic");
      end else if (choice < 6) begin
        check_register(ADDR_ID, {24'h54584c, 8'(LANES)}, '1, "identity in traffic");
      end else if (with_capture && choice < 8 && record_car_stored.size() > 0
                   && record_car_stored[0] < cycle) begin
        k = random_range(0, record_car_stored.size() - 1);
        while (k > 0 && record_car_stored[k] >= cycle)
          k = k - 1;
        if (choice == 6)
          check_register(ADDR_CAP_CAR1 + 16'(k), record_car1[k], '1, "carrier 1 record in traffic");
        else
          check_register(ADDR_CAP_CAR2 + 16'(k), record_car2[k], '1, "carrier 2 record in traffic");
        capture_reads = capture_reads + 1;
      end else if (with_capture && choice < 10 && record_residual_stored.size() > 0
                   && record_residual_stored[0] < cycle) begin
        k = random_range(0, record_residual_stored.size() - 1);
        while (k > 0 && record_residual_stored[k] >= cycle)
          k = k - 1;
        check_register(ADDR_CAP_RES + 16'(k), record_residual[k], '1, "residual record in traffic");
        capture_reads = capture_reads + 1;
      end else begin
        write_register(ADDR_PRUNE + 16'(8 * random_range(0, 7) + random_range(LANES, 7)), next_random());
      end
      background_reads = background_reads + 1;
    end
  endtask

  task automatic stream_with_reads(input logic with_capture);
    background = 1'b1;
    fork
      begin
        run_stream();
        background = 1'b0;
      end
      read_in_traffic(with_capture);
    join
  endtask

  task automatic report(input string what);
    $display("txlc_gating_tb: %s: %s done at cycle %0d, %0d residuals checked (%0d paired), %0d register reads, %0d errors",
             test_name, what, cycle, residuals_checked, residuals_paired, register_reads, errors);
  endtask

  // History line: every entry selected once per sweep, with pauses, dropped
  // and mismatched samples, and a core reset between two tables
  task automatic test_history();
    carrier_t item;
    longint   origin;

    write_set(3, 400);
    check_table("table after power-on reset");
    write_table(0);
    check_table("table as written");
    configure(0, 4, 3, 29);

    // Plan carriers at the stream rate with two pauses, four early samples
    // and four cycles of mismatched strobes
    origin = cycle + 40;
    for (int n = 0; n < 180; n++) begin
      item.at = origin + longint'($floor(n * STREAM_PERIOD + 0.3));
      if (n >= 60)
        item.at = item.at + 45;
      if (n >= 120)
        item.at = item.at + 200;
      item.valid1 = 1'b1;
      item.valid2 = (n % 70 != 33);
      item.data1 = random_sample(24000);
      item.data2 = random_sample(24000);
      carriers.push_back(item);
      if (n % 50 == 17) begin
        item.at = item.at + 3 + n % 4;
        item.valid2 = 1'b1;
        item.data1 = random_sample(24000);
        item.data2 = random_sample(24000);
        carriers.push_back(item);
      end
    end
    item.at = carriers[carriers.size() - 1].at + 20;
    item.valid1 = 1'b0;
    item.valid2 = 1'b1;
    carriers.push_back(item);
    stream_with_reads(1'b0);
    report("first table");

    // Reset the core with no access pending, then check the table and staging
    core_reset(3);
    check_table("table after core reset");
    for (int l = 0; l < LANES; l++)
      check_register(ADDR_COEF_STAGE + 16'(l), 32'd0, '1, "staging after core reset");

    // Raise a table write during the core reset, which the core performs after the release
    @(negedge core_clk);
    core_rst_n = 1'b0;
    clear_model();
    fork
      begin
        prune_square[5][2] = 5'd27;
        prune_conjugate[5][2] = 5'd9;
        write_register(ADDR_PRUNE + 16'(8 * 5 + 2), {19'd0, 5'd9, 3'd0, 5'd27});
      end
      begin
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_ready = cycle + 4;
      end
    join
    check_table("table after a write that waited for the core reset");

    // Second table, history refilled from zeros
    write_table(0);
    check_table("second table");
    configure(0, 4, 3, 29);
    plan_carriers(cycle + 30, 120, 32000);
    stream_with_reads(1'b0);
    report("second table");

    // Third table with repeated indices, written in a pause of the stream
    write_table(1);
    check_table("third table");
    configure(0, 5, 3, 30);
    plan_carriers(cycle + 30, 80, 24000);
    stream_with_reads(1'b0);
    report("third table");
  endtask

  // Ring: delays 2, 255, 1 and 3 with the ring memory clocked only on its
  // reads and writes, and ring contents across a core reset
  task automatic test_ring();
    write_set(2, 300);
    write_table(0);
    check_table("table as written");

    configure(2, 2, 2, 45);
    plan_carriers(cycle + 30, 300, 24000);
    stream_with_reads(1'b0);
    report("D = 2");

    configure(255, 0, 2, 2227);
    plan_carriers(cycle + 30, 320, 24000);
    stream_with_reads(1'b0);
    report("D = 255");

    configure(1, 2, 2, 35);
    plan_carriers(cycle + 30, 100, 24000);
    stream_with_reads(1'b0);
    report("D = 1");

    // Ring entries not written since the reset read as zeros
    core_reset(4);
    write_table(0);
    configure(3, 1, 2, 50);
    plan_carriers(cycle + 30, 80, 24000);
    stream_with_reads(1'b0);
    report("D = 3 after a core reset");
  endtask

  // Capture: records written while register reads come and go, then read
  // back in full while no capture runs
  task automatic test_capture();
    logic [31:0] rdata;
    int          polls;

    write_set(6, 350);
    write_table(0);
    configure(1, 2, 6, 35);
    check_register(ADDR_STATUS, 32'd0, BUSY | DONE, "status before the capture");

    // Start while the stream is quiet, so that the first sample after the start is known
    write_register(ADDR_CAPTURE, 32'd1);
    record_car1.delete();
    record_car2.delete();
    record_residual.delete();
    record_car_stored.delete();
    record_residual_stored.delete();
    capture_armed = 1'b1;
    check_register(ADDR_STATUS, BUSY, BUSY | DONE, "status after the start");
    check_register(ADDR_CAPTURE, 32'd0, '1, "capture register");
    plan_carriers(cycle + 30, CAPTURE_SAMPLES + 12, 32767);
    stream_with_reads(1'b1);
    report("capture stream");
    $display("txlc_gating_tb: %s: %0d capture words read in traffic", test_name, capture_reads);
    if (record_car1.size() != CAPTURE_SAMPLES || record_residual.size() != CAPTURE_SAMPLES)
      fail($sformatf("model holds %0d carrier and %0d residual samples, not %0d", record_car1.size(),
                     record_residual.size(), CAPTURE_SAMPLES));

    // Wait for DONE
    polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'd0, rdata);
      polls = polls + 1;
    end while ((rdata & DONE) == 0 && polls < 20);
    if ((rdata & (BUSY | DONE)) != DONE)
      fail($sformatf("STATUS 0x%08x after the capture, expected DONE without BUSY", rdata));

    // Read every sample of the three records
    for (int k = 0; k < CAPTURE_SAMPLES; k++) begin
      check_register(ADDR_CAP_CAR1 + 16'(k), record_car1[k], '1, "carrier 1 record");
      check_register(ADDR_CAP_CAR2 + 16'(k), record_car2[k], '1, "carrier 2 record");
      check_register(ADDR_CAP_RES + 16'(k), record_residual[k], '1, "residual record");
    end
    report("capture read-back");

    // Read the records again in reverse order after a short stream with no capture
    configure(1, 2, 6, 35);
    plan_carriers(cycle + 30, 40, 24000);
    stream_with_reads(1'b0);
    for (int k = CAPTURE_SAMPLES - 1; k >= 0; k -= 37) begin
      check_register(ADDR_CAP_RES + 16'(k), record_residual[k], '1, "residual record, second read");
      check_register(ADDR_CAP_CAR1 + 16'(k), record_car1[k], '1, "carrier 1 record, second read");
      check_register(ADDR_CAP_CAR2 + 16'(k), record_car2[k], '1, "carrier 2 record, second read");
    end
    report("second read-back");
  endtask

  // Watchdog
  initial begin
    #400000.0;
    $display("BENCH FAIL watchdog: %s did not finish in 400 us", test_name);
    $finish;
  end

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("txlc_gating_tb: %s: start", test_name);
    for (int word = 0; word < 64; word++)
      coef_known[word] = 1'b0;
    clear_model();

    // Power-on reset
    idle_inputs();
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_ready = cycle + 4;
    repeat (6) @(negedge core_clk);
    checking = 1'b1;
    repeat (4) @(negedge reg_clk);

    case (test_name)
      "gated_history": test_history();
      "gated_ring": test_ring();
      "gated_capture": test_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("txlc_gating_tb: %s: %0d residuals checked, %0d paired with an estimate, %0d register reads, %0d in traffic",
             test_name, residuals_checked, residuals_paired, register_reads, background_reads);
    if (residuals_paired == 0)
      fail("no residual was paired with an estimate");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
