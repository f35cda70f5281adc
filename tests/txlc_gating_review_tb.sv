// TXLC clock gating bench

`timescale 1ns/1ps

module txlc_gating_review_tb;

  localparam int LOG = 8192;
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

  // Clocks
  localparam real CORE_PERIOD = 0.941176;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #0.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Results
  longint cycle = 0;
  int     errors = 0;
  string  group = "reset";

  always @(posedge core_clk)
    cycle = cycle + 1;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("REVIEW FAIL %s: cycle %0d: %s", group, cycle, text);
    if (errors == 20) begin
      $display("REVIEW FAIL %s: stopping after %0d errors", group, errors);
      $finish;
    end
  endtask

  // Formats of the history entries
  function automatic logic [9:0] saturate10(input longint value);
    if (value > 511)
      return 10'h1ff;
    if (value < -512)
      return 10'h200;
    return 10'(value);
  endfunction

  function automatic logic [9:0] round10(input longint value, input int shift);
    return saturate10((value + (longint'(1) <<< (shift - 1))) >>> shift);
  endfunction

  function automatic logic [19:0] square_of(input logic [31:0] sample);
    longint i;
    longint q;
    i = longint'($signed(sample[31:16]));
    q = longint'($signed(sample[15:0]));
    return {round10((i + q) * (i - q), 21), round10(2 * i * q, 21)};
  endfunction

  function automatic logic [19:0] conjugate_of(input logic [31:0] sample);
    longint i;
    longint q;
    i = longint'($signed(sample[31:16]));
    q = longint'($signed(sample[15:0]));
    return {round10(i, 6), round10(-q, 6)};
  endfunction

  // Stream logs since the last core reset
  logic [31:0] taken1 [0:LOG-1];
  logic [31:0] taken2 [0:LOG-1];
  logic [31:0] aligned1 [0:LOG-1];
  logic [31:0] aligned2 [0:LOG-1];
  logic [31:0] residual_log [0:LOG-1];
  int          takes = 0;
  int          aligned_count = 0;
  int          shifts = 0;
  int          residuals = 0;
  logic        expect_aligned = 1'b0;
  logic [31:0] expected1;
  logic [31:0] expected2;
  int          ring_checks = 0;
  int          history_checks = 0;
  int          start_take = -1;

  // Hold the checks from scan shift until the next core reset, because the
  // open gates shift the history line in every shift cycle
  logic stale = 1'b1;

  always @(negedge core_clk) begin
    if (scan_en)
      stale = 1'b1;
    else if (dut.core_reset)
      stale = 1'b0;
  end

  // Check the ring output and the history line after every edge
  always @(negedge core_clk) begin
    if (scan_en || stale) begin
      expect_aligned = 1'b0;
    end else if (dut.core_reset) begin
      takes = 0;
      aligned_count = 0;
      shifts = 0;
      expect_aligned = 1'b0;
    end else begin
      if (expect_aligned) begin
        ring_checks = ring_checks + 1;
        if (dut.car1_aligned !== expected1 || dut.car2_aligned !== expected2)
          fail($sformatf("ring output of sample %0d is %08x %08x, expected %08x %08x",
                         aligned_count, dut.car1_aligned, dut.car2_aligned, expected1, expected2));
        if (aligned_count < LOG) begin
          aligned1[aligned_count] = expected1;
          aligned2[aligned_count] = expected2;
        end
        aligned_count = aligned_count + 1;
        expect_aligned = 1'b0;
      end
      for (int k = 0; k < 32; k++) begin
        if (k < shifts && shifts - 1 - k < aligned_count && shifts - 1 - k < LOG) begin
          history_checks = history_checks + 1;
          if (dut.u_history.square_history[k] !== square_of(aligned1[shifts - 1 - k])
              || dut.u_history.conjugate_history[k] !== conjugate_of(aligned2[shifts - 1 - k]))
            fail($sformatf("history entry %0d after %0d shifts is %05x %05x, expected %05x %05x", k, shifts,
                           dut.u_history.square_history[k], dut.u_history.conjugate_history[k],
                           square_of(aligned1[shifts - 1 - k]), conjugate_of(aligned2[shifts - 1 - k])));
        end
      end
      if (dut.filled !== 6'(shifts < 32 ? shifts : 32))
        fail($sformatf("history fill count %0d after %0d shifts", dut.filled, shifts));
      if (dut.capture_start)
        start_take = takes;
      if (dut.take) begin
        if (takes < LOG) begin
          taken1[takes] = dut.u_ring.car1_input;
          taken2[takes] = dut.u_ring.car2_input;
        end
        if (takes >= int'(dut.delay) && takes - int'(dut.delay) < LOG) begin
          expected1 = taken1[takes - int'(dut.delay)];
          expected2 = taken2[takes - int'(dut.delay)];
        end else begin
          expected1 = 32'd0;
          expected2 = 32'd0;
        end
        expect_aligned = 1'b1;
        takes = takes + 1;
      end
      if (dut.history_shift)
        shifts = shifts + 1;
    end
  end

  // Keep the residuals, which equal the receive samples while ENABLE is low
  always @(negedge core_clk) begin
    if (dut.core_reset)
      residuals = 0;
    else if (res_valid) begin
      if (residuals < LOG)
        residual_log[residuals] = res_data;
      residuals = residuals + 1;
    end
  end

  // Shadow of the pruning table, loaded from the write strobes
  logic [4:0] table_square [0:31];
  logic [4:0] table_conjugate [0:31];
  int         table_checks = 0;
  longint     first_out_of_reset = -1;
  longint     first_table_write = -1;
  logic       reset_seen = 1'b0;

  always @(negedge core_clk) begin
    if (!scan_en && !stale) begin
      table_checks = table_checks + 1;
      for (int e = 0; e < 32; e++) begin
        if (dut.square_index[5*e +: 5] !== table_square[e] || dut.conjugate_index[5*e +: 5] !== table_conjugate[e])
          fail($sformatf("pruning table entry %0d is %0d %0d, expected %0d %0d", e,
                         dut.square_index[5*e +: 5], dut.conjugate_index[5*e +: 5], table_square[e], table_conjugate[e]));
      end
    end
    if (dut.core_reset) begin
      reset_seen = 1'b1;
      for (int e = 0; e < 32; e++) begin
        table_square[e] = 5'd0;
        table_conjugate[e] = 5'd0;
      end
    end else begin
      if (reset_seen) begin
        first_out_of_reset = cycle;
        reset_seen = 1'b0;
      end
      if (dut.table_write) begin
        if (first_table_write < 0)
          first_table_write = cycle;
        table_square[4 * dut.table_phase + dut.table_lane] = dut.table_square;
        table_conjugate[4 * dut.table_phase + dut.table_lane] = dut.table_conjugate;
      end
    end
  end

  // Capture reads against the word that the memory holds in the read cycle
  logic         read_expect = 1'b0;
  logic [127:0] memory_read;
  logic [31:0]  read_word;
  int          capture_reads = 0;
  int          read_waits = 0;

  function automatic logic [127:0] memory_word(input logic [1:0] memory, input logic [7:0] word);
    case (memory)
      2'd0: return dut.u_capture.u_cap_car1_ram.u_sram.memory[word];
      2'd1: return dut.u_capture.u_cap_car2_ram.u_sram.memory[word];
      default: return dut.u_capture.u_cap_res_ram.u_sram.memory[word];
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (read_expect) begin
      if (dut.capture_read_data !== read_word)
        fail($sformatf("capture read data %08x, the memory held %08x", dut.capture_read_data, read_word));
      read_expect = 1'b0;
    end
    if (!scan_en && !stale && dut.capture_read_request) begin
      if (dut.capture_read_granted) begin
        memory_read = memory_word(dut.capture_read_memory, dut.capture_read_word);
        read_word = memory_read[32*dut.capture_read_slot +: 32];
        read_expect = 1'b1;
        capture_reads = capture_reads + 1;
      end else begin
        read_waits = read_waits + 1;
      end
    end
  end

  // Coefficient reads against the addressed word, one set per sweep
  logic         coef_expect = 1'b0;
  logic [255:0] coef_word;
  logic [2:0]   sweep_set = 3'd0;
  int           coef_reads = 0;
  int           sweeps_of_set [0:7];

  always @(negedge core_clk) begin
    if (coef_expect) begin
      if (dut.u_coef.ram_read_data !== coef_word)
        fail($sformatf("coefficient read data %064x, the memory held %064x", dut.u_coef.ram_read_data, coef_word));
      coef_expect = 1'b0;
    end
    if (!scan_en && !stale && !dut.core_reset && dut.coef_read) begin
      if (dut.coef_phase == 3'd0) begin
        sweep_set = dut.active_set;
        sweeps_of_set[sweep_set] = sweeps_of_set[sweep_set] + 1;
      end
      if (dut.u_coef.ram_address !== {sweep_set, dut.coef_phase})
        fail($sformatf("phase %0d read address %0d, the sweep uses set %0d", dut.coef_phase, dut.u_coef.ram_address, sweep_set));
      coef_word = dut.u_coef.u_coef_ram.u_sram.memory[dut.u_coef.ram_address];
      coef_expect = 1'b1;
      coef_reads = coef_reads + 1;
    end
  end

  function automatic logic [23:0] coef_value(input int address, input int lane);
    return {12'(address * 37 + lane * 5 + 1), 12'(4095 - address * 11 - lane * 3)};
  endfunction

  // Streams at 122.88 MS/s
  logic carriers_on = 1'b0;
  logic receive_on = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (carriers_on) begin
        car1_valid = 1'b1;
        car2_valid = 1'b1;
        car1_data = $urandom;
        car2_data = $urandom;
        @(negedge core_clk);
        car1_valid = 1'b0;
        car2_valid = 1'b0;
        repeat (6 + $urandom_range(0, 1)) @(negedge core_clk);
      end
    end
  end

  initial begin
    repeat (3) @(negedge core_clk);
    forever begin
      @(negedge core_clk);
      if (receive_on) begin
        rx_valid = 1'b1;
        rx_data = $urandom;
        @(negedge core_clk);
        rx_valid = 1'b0;
        repeat (6 + $urandom_range(0, 1)) @(negedge core_clk);
      end
    end
  end

  // Register master, four-phase handshake on the falling edge of reg_clk
  int back_to_back = 0;
  logic last_ack_low = 1'b0;

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    if (last_ack_low)
      back_to_back = back_to_back + 1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(negedge reg_clk);
      waited = waited + 1;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for the access to 0x%04x", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 20) begin
      @(negedge reg_clk);
      waited = waited + 1;
    end
    last_ack_low = 1'b1;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, addr, 32'd0, data);
    if (data !== expected)
      fail($sformatf("%s: read of 0x%04x gave %08x, expected %08x", what, addr, data, expected));
  endtask

  task automatic pause_master(input int count);
    last_ack_low = 1'b0;
    repeat (count) @(negedge reg_clk);
  endtask

  function automatic logic [31:0] prune_value(input int entry, input int salt);
    return {19'd0, 5'((entry * 7 + salt) % 31 + 1), 3'd0, 5'((entry * 3 + salt) % 29 + 2)};
  endfunction

  // Clock gates, each with its functional enable and gated clock
  localparam int GATES = 27;
  string            gate_name [0:GATES-1];
  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_enable;

  assign gate_clock[0] = dut.u_ring.u_ram_gate.gated_clock;
  assign gate_enable[0] = dut.u_ring.u_ram_gate.enable;
  assign gate_clock[1] = dut.u_capture.u_car1_ram_gate.gated_clock;
  assign gate_enable[1] = dut.u_capture.u_car1_ram_gate.enable;
  assign gate_clock[2] = dut.u_capture.u_car2_ram_gate.gated_clock;
  assign gate_enable[2] = dut.u_capture.u_car2_ram_gate.enable;
  assign gate_clock[3] = dut.u_capture.u_residual_ram_gate.gated_clock;
  assign gate_enable[3] = dut.u_capture.u_residual_ram_gate.enable;
  assign gate_clock[4] = dut.u_coef.u_ram_gate.gated_clock;
  assign gate_enable[4] = dut.u_coef.u_ram_gate.enable;
  assign gate_clock[5] = dut.u_crossbar.g_table[0].u_table_gate.gated_clock;
  assign gate_enable[5] = dut.u_crossbar.g_table[0].u_table_gate.enable;
  assign gate_clock[6] = dut.u_crossbar.g_table[1].u_table_gate.gated_clock;
  assign gate_enable[6] = dut.u_crossbar.g_table[1].u_table_gate.enable;
  assign gate_clock[7] = dut.u_crossbar.g_table[2].u_table_gate.gated_clock;
  assign gate_enable[7] = dut.u_crossbar.g_table[2].u_table_gate.enable;
  assign gate_clock[8] = dut.u_crossbar.g_table[3].u_table_gate.gated_clock;
  assign gate_enable[8] = dut.u_crossbar.g_table[3].u_table_gate.enable;
  assign gate_clock[9] = dut.u_history.g_square[0].u_line_gate.gated_clock;
  assign gate_enable[9] = dut.u_history.g_square[0].u_line_gate.enable;
  assign gate_clock[10] = dut.u_history.g_square[1].u_line_gate.gated_clock;
  assign gate_enable[10] = dut.u_history.g_square[1].u_line_gate.enable;
  assign gate_clock[11] = dut.u_history.g_square[2].u_line_gate.gated_clock;
  assign gate_enable[11] = dut.u_history.g_square[2].u_line_gate.enable;
  assign gate_clock[12] = dut.u_history.g_square[3].u_line_gate.gated_clock;
  assign gate_enable[12] = dut.u_history.g_square[3].u_line_gate.enable;
  assign gate_clock[13] = dut.u_history.g_conjugate[0].u_line_gate.gated_clock;
  assign gate_enable[13] = dut.u_history.g_conjugate[0].u_line_gate.enable;
  assign gate_clock[14] = dut.u_history.g_conjugate[1].u_line_gate.gated_clock;
  assign gate_enable[14] = dut.u_history.g_conjugate[1].u_line_gate.enable;
  assign gate_clock[15] = dut.u_history.g_conjugate[2].u_line_gate.gated_clock;
  assign gate_enable[15] = dut.u_history.g_conjugate[2].u_line_gate.enable;
  assign gate_clock[16] = dut.u_history.g_conjugate[3].u_line_gate.gated_clock;
  assign gate_enable[16] = dut.u_history.g_conjugate[3].u_line_gate.enable;
  assign gate_clock[17] = dut.u_capture.g_word[0].u_carrier_gate.gated_clock;
  assign gate_enable[17] = dut.u_capture.g_word[0].u_carrier_gate.enable;
  assign gate_clock[18] = dut.u_capture.g_word[1].u_carrier_gate.gated_clock;
  assign gate_enable[18] = dut.u_capture.g_word[1].u_carrier_gate.enable;
  assign gate_clock[19] = dut.u_capture.g_word[2].u_carrier_gate.gated_clock;
  assign gate_enable[19] = dut.u_capture.g_word[2].u_carrier_gate.enable;
  assign gate_clock[20] = dut.u_capture.g_word[0].u_residual_gate.gated_clock;
  assign gate_enable[20] = dut.u_capture.g_word[0].u_residual_gate.enable;
  assign gate_clock[21] = dut.u_capture.g_word[1].u_residual_gate.gated_clock;
  assign gate_enable[21] = dut.u_capture.g_word[1].u_residual_gate.enable;
  assign gate_clock[22] = dut.u_capture.g_word[2].u_residual_gate.gated_clock;
  assign gate_enable[22] = dut.u_capture.g_word[2].u_residual_gate.enable;
  assign gate_clock[23] = dut.u_coef.g_stage[0].u_stage_gate.gated_clock;
  assign gate_enable[23] = dut.u_coef.g_stage[0].u_stage_gate.enable;
  assign gate_clock[24] = dut.u_coef.g_stage[1].u_stage_gate.gated_clock;
  assign gate_enable[24] = dut.u_coef.g_stage[1].u_stage_gate.enable;
  assign gate_clock[25] = dut.u_coef.g_stage[2].u_stage_gate.gated_clock;
  assign gate_enable[25] = dut.u_coef.g_stage[2].u_stage_gate.enable;
  assign gate_clock[26] = dut.u_coef.g_stage[3].u_stage_gate.gated_clock;
  assign gate_enable[26] = dut.u_coef.g_stage[3].u_stage_gate.enable;

  initial begin
    gate_name[0] = "u_ring.u_ram_gate";
    gate_name[1] = "u_capture.u_car1_ram_gate";
    gate_name[2] = "u_capture.u_car2_ram_gate";
    gate_name[3] = "u_capture.u_residual_ram_gate";
    gate_name[4] = "u_coef.u_ram_gate";
    for (int k = 0; k < 4; k++) begin
      gate_name[5 + k] = $sformatf("u_crossbar.g_table[%0d]", k);
      gate_name[9 + k] = $sformatf("u_history.g_square[%0d]", k);
      gate_name[13 + k] = $sformatf("u_history.g_conjugate[%0d]", k);
      gate_name[23 + k] = $sformatf("u_coef.g_stage[%0d]", k);
    end
    for (int k = 0; k < 3; k++) begin
      gate_name[17 + k] = $sformatf("u_capture.g_word[%0d].u_carrier_gate", k);
      gate_name[20 + k] = $sformatf("u_capture.g_word[%0d].u_residual_gate", k);
    end
  end

  // Count the edges that reach every gated clock
  int               core_edges = 0;
  int               gated_edges [0:GATES-1];
  int               enabled_edges [0:GATES-1];
  logic [GATES-1:0] gate_open = '0;

  for (genvar g = 0; g < GATES; g++) begin : g_gate_edges
    always @(posedge gate_clock[g])
      gated_edges[g] = gated_edges[g] + 1;
  end

  // Expect an edge through each gate exactly when its enable or scan_en was
  // high before the core edge, in every mode. A gate whose test enable is
  // test_mode, or any signal other than scan_en, misses here as soon as the
  // two differ with the enable low.
  logic   monitor_on = 1'b0;
  int     edges_seen [0:GATES-1];
  int     gate_misses [0:GATES-1];
  longint gate_first_miss [0:GATES-1];
  int     test_mode_opened [0:GATES-1];
  int     test_mode_closed [0:GATES-1];
  longint monitored_edges = 0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    for (int g = 0; g < GATES; g++) begin
      gate_open[g] = gate_enable[g] || scan_en;
      if (gate_enable[g])
        enabled_edges[g] = enabled_edges[g] + 1;
      if (monitor_on && test_mode && !scan_en) begin
        if (gate_enable[g])
          test_mode_opened[g] = test_mode_opened[g] + 1;
        else
          test_mode_closed[g] = test_mode_closed[g] + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    if (monitor_on)
      monitored_edges = monitored_edges + 1;
    for (int g = 0; g < GATES; g++) begin
      if (monitor_on && gated_edges[g] - edges_seen[g] != int'(gate_open[g])) begin
        if (gate_misses[g] == 0)
          gate_first_miss[g] = cycle;
        gate_misses[g] = gate_misses[g] + 1;
      end
      edges_seen[g] = gated_edges[g];
    end
  end

  task automatic check_gate_monitor(input string where);
    int    wrong;
    string list;
    wrong = 0;
    list = "";
    for (int g = 0; g < GATES; g++) begin
      if (gate_misses[g] > 0) begin
        wrong = wrong + 1;
        if (wrong <= 4)
          list = {list, $sformatf(" %s (%0d edges, first in cycle %0d)", gate_name[g], gate_misses[g], gate_first_miss[g])};
        gate_misses[g] = 0;
      end
    end
    if (wrong > 4)
      list = {list, " and more"};
    if (wrong > 0)
      fail($sformatf("%s: %0d gated clocks passed edges other than those of their enable or scan_en:%s",
                     where, wrong, list));
  endtask

  // Count the edges through every gate over a window of core edges. A closed
  // window needs every functional enable low, or it shows nothing.
  int window_core;
  int window_gated [0:GATES-1];
  int window_enabled [0:GATES-1];

  task automatic window_begin();
    window_core = core_edges;
    for (int g = 0; g < GATES; g++) begin
      window_gated[g] = gated_edges[g];
      window_enabled[g] = enabled_edges[g];
    end
  endtask

  task automatic window_end(input string mode, input logic expect_open);
    int    edges;
    int    passed;
    int    wrong;
    int    enabled;
    string list;
    string expected;
    if (expect_open)
      expected = "all of them";
    else
      expected = "none";
    edges = core_edges - window_core;
    wrong = 0;
    enabled = 0;
    list = "";
    for (int g = 0; g < GATES; g++) begin
      passed = gated_edges[g] - window_gated[g];
      if (enabled_edges[g] != window_enabled[g])
        enabled = enabled + 1;
      if (!expect_open && enabled_edges[g] != window_enabled[g])
        fail($sformatf("%s: the enable of %s was high at %0d edges, so the window tests nothing",
                       mode, gate_name[g], enabled_edges[g] - window_enabled[g]));
      if (passed != (expect_open ? edges : 0)) begin
        wrong = wrong + 1;
        if (wrong <= 4)
          list = {list, $sformatf(" %s %0d", gate_name[g], passed)};
      end
    end
    if (wrong > 4)
      list = {list, " and more"};
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d gated clocks passed the wrong number of %0d core edges, expected %s:%s",
                     mode, wrong, GATES, edges, expected, list));
    else
      $display("txlc_gating_review_tb: %s: %0d core edges, every one of %0d gated clocks passed %s (%0d enables high at some edge)",
               mode, edges, GATES, expected, enabled);
  endtask

  task automatic gate_window(input int cycles, input string mode, input logic expect_open);
    window_begin();
    repeat (cycles) @(negedge core_clk);
    window_end(mode, expect_open);
  endtask

  // Gated state, to show that a closed gate holds its registers and memory
  logic [31:0][19:0] held_square;
  logic [31:0][19:0] held_conjugate;
  logic [159:0]      held_square_index;
  logic [159:0]      held_conjugate_index;
  logic [3:0][23:0]  held_stage;
  logic [2:0][31:0]  held_car1_word;
  logic [2:0][31:0]  held_car2_word;
  logic [2:0][31:0]  held_residual_word;
  logic [63:0]       held_ring [0:255];
  logic [255:0]      held_coef [0:63];
  logic [127:0]      held_car1_ram [0:255];
  logic [127:0]      held_car2_ram [0:255];
  logic [127:0]      held_residual_ram [0:255];

  task automatic save_state();
    held_square = dut.square_history;
    held_conjugate = dut.conjugate_history;
    held_square_index = dut.square_index;
    held_conjugate_index = dut.conjugate_index;
    held_stage = dut.stage;
    held_car1_word = dut.u_capture.car1_word;
    held_car2_word = dut.u_capture.car2_word;
    held_residual_word = dut.u_capture.residual_word;
    for (int w = 0; w < 256; w++) begin
      held_ring[w] = dut.u_ring.u_ring_ram.u_sram.memory[w];
      held_car1_ram[w] = dut.u_capture.u_cap_car1_ram.u_sram.memory[w];
      held_car2_ram[w] = dut.u_capture.u_cap_car2_ram.u_sram.memory[w];
      held_residual_ram[w] = dut.u_capture.u_cap_res_ram.u_sram.memory[w];
    end
    for (int w = 0; w < 64; w++)
      held_coef[w] = dut.u_coef.u_coef_ram.u_sram.memory[w];
  endtask

  task automatic compare_memories(input string mode);
    int ring_changed;
    int coef_changed;
    int capture_changed;
    ring_changed = 0;
    coef_changed = 0;
    capture_changed = 0;
    for (int w = 0; w < 256; w++) begin
      if (dut.u_ring.u_ring_ram.u_sram.memory[w] !== held_ring[w])
        ring_changed = ring_changed + 1;
      if (dut.u_capture.u_cap_car1_ram.u_sram.memory[w] !== held_car1_ram[w]
          || dut.u_capture.u_cap_car2_ram.u_sram.memory[w] !== held_car2_ram[w]
          || dut.u_capture.u_cap_res_ram.u_sram.memory[w] !== held_residual_ram[w])
        capture_changed = capture_changed + 1;
    end
    for (int w = 0; w < 64; w++) begin
      if (dut.u_coef.u_coef_ram.u_sram.memory[w] !== held_coef[w])
        coef_changed = coef_changed + 1;
    end
    if (ring_changed + coef_changed + capture_changed > 0)
      fail($sformatf("%s: memory words changed with every chip enable low: ring %0d, coefficients %0d, capture %0d",
                     mode, ring_changed, coef_changed, capture_changed));
  endtask

  task automatic compare_state(input string mode);
    if (dut.square_history !== held_square || dut.conjugate_history !== held_conjugate)
      fail($sformatf("%s: the history line moved behind its closed gates", mode));
    if (dut.square_index !== held_square_index || dut.conjugate_index !== held_conjugate_index)
      fail($sformatf("%s: the pruning table changed", mode));
    if (dut.stage !== held_stage)
      fail($sformatf("%s: the coefficient staging changed behind its closed gates", mode));
    if (dut.u_capture.car1_word !== held_car1_word || dut.u_capture.car2_word !== held_car2_word
        || dut.u_capture.residual_word !== held_residual_word)
      fail($sformatf("%s: the capture word slots loaded behind their closed gates", mode));
    compare_memories(mode);
  endtask

  // Release both resets as the main bench does, and check when each domain
  // leaves reset: four edges after its port rises, two with test_mode high,
  // which bypasses the reset synchronizers
  task automatic power_on();
    int expected;
    int edges;
    expected = test_mode ? 2 : 4;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    edges = 0;
    while (edges < 8 && (edges == 0 || dut.reg_reset)) begin
      @(negedge reg_clk);
      edges = edges + 1;
    end
    if (dut.reg_reset || edges != expected)
      fail($sformatf("reg_clk domain left reset %0d edges after reg_rst_n rose with test_mode %0d, expected %0d",
                     edges, test_mode, expected));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    edges = 0;
    while (edges < 8 && (edges == 0 || dut.core_reset)) begin
      @(negedge core_clk);
      edges = edges + 1;
    end
    if (dut.core_reset || edges != expected)
      fail($sformatf("core_clk domain left reset %0d edges after core_rst_n rose with test_mode %0d, expected %0d",
                     edges, test_mode, expected));
    repeat (6) @(negedge reg_clk);
  endtask

  // Wait for a take count at the ring
  task automatic wait_takes(input int count);
    while (takes < count)
      @(negedge core_clk);
  endtask

  // Table, ring, coefficient and capture traffic with every check on
  task automatic run_function(input string prefix);
    logic [31:0] data;
    int          first;
    int          word;
    int          found;
    longint      started;
    logic [31:0] old_last;
    int          ring_start;
    int          history_start;

    // Pruning table through its gates, then a core reset alone
    group = {prefix, "table"};
    $display("txlc_gating_review_tb: %s: writing and reading all 32 entries", group);
    for (int e = 0; e < 32; e++)
      write(ADDR_PRUNE + 16'(8 * (e / 4) + e % 4), prune_value(e, 0));
    for (int e = 0; e < 32; e++)
      read_check(ADDR_PRUNE + 16'(8 * (e / 4) + e % 4), prune_value(e, 0), "table after writes");

    $display("txlc_gating_review_tb: %s: core reset alone with a table write raised during it", group);
    pause_master(2);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    first_table_write = -1;
    fork
      begin
        repeat (40) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      write(ADDR_PRUNE + 16'(8 * 5 + 2), prune_value(99, 3));
    join
    if (first_table_write != first_out_of_reset)
      fail($sformatf("table write raised in the reset was performed in cycle %0d, the core left reset in cycle %0d",
                     first_table_write, first_out_of_reset));
    for (int e = 0; e < 32; e++)
      read_check(ADDR_PRUNE + 16'(8 * (e / 4) + e % 4), e == 22 ? prune_value(99, 3) : 32'd0, "table after core reset");
    $display("txlc_gating_review_tb: %s: write performed in cycle %0d, the first out of reset, %0d errors",
             group, first_table_write, errors);

    $display("txlc_gating_review_tb: %s: register reset alone, then a table write and a capture read", group);
    pause_master(1);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    write(ADDR_PRUNE + 16'(8 * 7 + 3), prune_value(7, 5));
    read_check(ADDR_PRUNE + 16'(8 * 7 + 3), prune_value(7, 5), "table after register reset");
    access(1'b0, ADDR_CAP_RES + 16'd5, 32'd0, data);
    check_gate_monitor(group);

    // Ring and history in traffic at D = 0, 255 and changes of D
    group = {prefix, "ring"};
    ring_start = ring_checks;
    history_start = history_checks;
    $display("txlc_gating_review_tb: %s: D = 0 in traffic", group);
    carriers_on = 1'b1;
    receive_on = 1'b1;
    wait_takes(40);
    $display("txlc_gating_review_tb: %s: D = 255 from sample %0d", group, takes);
    write(ADDR_ALIGN, 32'd255);
    wait_takes(300);
    $display("txlc_gating_review_tb: %s: D = 3 in traffic from sample %0d", group, takes);
    write(ADDR_ALIGN, 32'd3);
    wait_takes(330);
    write(ADDR_ALIGN, 32'd0);
    wait_takes(345);
    $display("txlc_gating_review_tb: %s: %0d ring outputs and %0d history entries checked, %0d errors",
             group, ring_checks - ring_start, history_checks - history_start, errors);
    if (ring_checks - ring_start < 300)
      fail($sformatf("only %0d ring outputs checked", ring_checks - ring_start));
    check_gate_monitor(group);

    // Coefficient words written in traffic, then set switches in traffic
    group = {prefix, "coefficients"};
    $display("txlc_gating_review_tb: %s: writing sets 1 and 2 while the carriers run", group);
    for (int address = 8; address < 24; address++) begin
      for (int lane = 0; lane < 4; lane++)
        write(ADDR_COEF_STAGE + 16'(lane), {8'd0, coef_value(address, lane)});
      write(ADDR_COEF_WRITE, 32'(address));
      if (dut.u_coef.u_coef_ram.u_sram.memory[address] !== {160'd0, coef_value(address, 3), coef_value(address, 2),
                                                            coef_value(address, 1), coef_value(address, 0)})
        fail($sformatf("coefficient word %0d not written as staged", address));
    end
    for (int set = 0; set < 8; set++)
      sweeps_of_set[set] = 0;
    write(ADDR_CTRL, 32'h10);
    wait_takes(takes + 12);
    $display("txlc_gating_review_tb: %s: switch to set 2 in traffic at sample %0d", group, takes);
    write(ADDR_CTRL, 32'h20);
    wait_takes(takes + 12);
    write(ADDR_CTRL, 32'h00);
    $display("txlc_gating_review_tb: %s: %0d phase reads checked, %0d sweeps of set 1 and %0d of set 2, %0d errors",
             group, coef_reads, sweeps_of_set[1], sweeps_of_set[2], errors);
    if (sweeps_of_set[1] < 8 || sweeps_of_set[2] < 8)
      fail("too few sweeps of the written sets");
    check_gate_monitor(group);

    // Capture with reads of its memories while it runs
    group = {prefix, "capture"};
    $display("txlc_gating_review_tb: %s: start, with capture reads while it runs", group);
    read_waits = 0;
    back_to_back = 0;
    write(ADDR_CAPTURE, 32'd1);
    first = start_take;
    started = cycle;
    while (dut.busy) begin
      case ($urandom_range(0, 2))
        0: access(1'b0, ADDR_CAP_CAR1 + 16'($urandom_range(0, 1023)), 32'd0, data);
        1: access(1'b0, ADDR_CAP_CAR2 + 16'($urandom_range(0, 1023)), 32'd0, data);
        default: access(1'b0, ADDR_CAP_RES + 16'($urandom_range(0, 1023)), 32'd0, data);
      endcase
    end
    $display("txlc_gating_review_tb: %s: complete after %0d cycles, %0d capture reads, %0d waited behind a write, %0d back to back",
             group, cycle - started, capture_reads, read_waits, back_to_back);
    if (read_waits == 0)
      fail("no capture read met a capture write");
    if (back_to_back == 0)
      fail("no two accesses ran back to back");
    read_check(ADDR_STATUS, 32'h400, "STATUS after the capture");

    // Compare the first and last words of each record with the streams
    found = -1;
    access(1'b0, ADDR_CAP_RES, 32'd0, data);
    for (int j = 0; j < residuals && j < LOG; j++) begin
      if (residual_log[j] === data && found < 0)
        found = j;
    end
    if (found < 0)
      fail($sformatf("first residual %08x of the record is no residual of the run", data));
    for (int pass = 0; pass < 24; pass++) begin
      word = pass < 8 ? pass : (pass < 16 ? 1008 + pass : $urandom_range(8, 1015));
      read_check(ADDR_CAP_CAR1 + 16'(word), aligned1[first + word], $sformatf("carrier 1 record sample %0d", word));
      read_check(ADDR_CAP_CAR2 + 16'(word), aligned2[first + word], $sformatf("carrier 2 record sample %0d", word));
      if (found >= 0)
        read_check(ADDR_CAP_RES + 16'(word), residual_log[found + word], $sformatf("residual record sample %0d", word));
    end
    $display("txlc_gating_review_tb: %s: records start at carrier %0d and residual %0d, %0d errors",
             group, first, found, errors);

    // Start again at once and read the new first word and the old last one
    access(1'b0, ADDR_CAP_CAR1 + 16'd1023, 32'd0, old_last);
    write(ADDR_CAPTURE, 32'd1);
    first = start_take;
    read_check(ADDR_STATUS, 32'h200, "STATUS after the restart");
    wait_takes(first + 6);
    repeat (8) @(negedge core_clk);
    for (int k = 0; k < 4; k++)
      read_check(ADDR_CAP_CAR1 + 16'(k), aligned1[first + k], $sformatf("restarted record sample %0d", k));
    read_check(ADDR_CAP_CAR1 + 16'd1023, old_last, "last sample of the old record");
    $display("txlc_gating_review_tb: %s: restart from carrier %0d, %0d errors", group, first, errors);
    check_gate_monitor(group);
  endtask

  // Shift while the streams run and a table write is performed
  task automatic shift_in_traffic();
    $display("txlc_gating_review_tb: %s: scan shift in traffic with a table write", group);
    carriers_on = 1'b1;
    receive_on = 1'b1;
    window_begin();
    repeat (20) @(negedge core_clk);
    write(ADDR_PRUNE + 16'(8 * 2 + 1), prune_value(2, 7));
    repeat (20) @(negedge core_clk);
    window_end("scan shift in traffic", 1'b1);
    carriers_on = 1'b0;
    receive_on = 1'b0;
    repeat (20) @(negedge core_clk);
  endtask

  initial begin
    logic [31:0] data;
    int          errors_before;
    int          opened;
    int          fewest;
    int          read_edges [0:GATES-1];

    for (int g = 0; g < GATES; g++) begin
      gated_edges[g] = 0;
      enabled_edges[g] = 0;
      edges_seen[g] = 0;
      gate_misses[g] = 0;
      test_mode_opened[g] = 0;
      test_mode_closed[g] = 0;
    end
    for (int e = 0; e < 32; e++) begin
      table_square[e] = 5'd0;
      table_conjugate[e] = 5'd0;
    end
    power_on();
    monitor_on = 1'b1;
    run_function("");

    // Hold scan_en high with test_mode low, which no mode uses, so that a
    // gate whose test enable needs test_mode as well fails here
    group = "scan";
    carriers_on = 1'b0;
    receive_on = 1'b0;
    repeat (40) @(negedge core_clk);
    scan_en = 1'b1;
    gate_window(10, "scan_en high with test_mode low", 1'b1);
    check_gate_monitor("scan_en high with test_mode low");

    // Scan capture leaves each gate on its enable, so a closed gate holds
    // its registers and memory. Capture before a long shift, while the
    // history entries and capture words differ from one another, so that an
    // edge through a gate changes them.
    scan_en = 1'b0;
    test_mode = 1'b1;
    repeat (2) @(negedge core_clk);
    save_state();
    gate_window(10, "scan capture, enables low", 1'b0);
    compare_state("scan capture, enables low");

    $display("txlc_gating_review_tb: %s: scan capture with a register read pending", group);
    for (int g = 0; g < GATES; g++)
      read_edges[g] = enabled_edges[g];
    save_state();
    access(1'b0, ADDR_CTRL, 32'd0, data);
    compare_state("scan capture with a register read");
    opened = 0;
    for (int g = 0; g < GATES; g++) begin
      if (enabled_edges[g] != read_edges[g])
        opened = opened + 1;
    end
    if (opened != 8)
      fail($sformatf("scan capture with a register read: %0d gates opened on the pending access, expected 8", opened));
    else
      $display("txlc_gating_review_tb: scan capture with a register read: the 8 gates of the table and of four memories opened, the rest held");
    check_gate_monitor("scan capture with a register read");

    // Scan shift opens every gate, whatever its enable
    @(negedge core_clk);
    scan_en = 1'b1;
    save_state();
    gate_window(40, "scan shift, enables low", 1'b1);
    compare_memories("scan shift, enables low");
    scan_en = 1'b0;
    save_state();
    gate_window(10, "scan capture after shift", 1'b0);
    compare_state("scan capture after shift");
    scan_en = 1'b1;
    gate_window(10, "scan shift after capture", 1'b1);

    shift_in_traffic();
    scan_en = 1'b0;
    test_mode = 1'b0;
    @(negedge core_clk);
    check_gate_monitor(group);

    // Leave test mode through both resets and run traffic again
    group = "after scan";
    errors_before = errors;
    power_on();
    carriers_on = 1'b1;
    receive_on = 1'b1;
    write(ADDR_PRUNE + 16'(8 * 3 + 1), prune_value(3, 9));
    wait_takes(40);
    carriers_on = 1'b0;
    receive_on = 1'b0;
    repeat (40) @(negedge core_clk);
    check_gate_monitor(group);
    $display("txlc_gating_review_tb: %s: %0d samples after both resets, %0d errors", group, takes, errors - errors_before);

    // Run the function again with test_mode high and scan_en low, as in scan
    // capture cycles. Only the reset release may differ.
    group = "test mode";
    $display("txlc_gating_review_tb: %s: both resets with test_mode high, then the traffic again", group);
    test_mode = 1'b1;
    power_on();
    run_function("test mode ");
    carriers_on = 1'b0;
    receive_on = 1'b0;
    repeat (40) @(negedge core_clk);
    group = "test mode";
    fewest = test_mode_opened[0];
    for (int g = 0; g < GATES; g++) begin
      if (test_mode_opened[g] < fewest)
        fewest = test_mode_opened[g];
      if (test_mode_opened[g] == 0 || test_mode_closed[g] == 0)
        fail($sformatf("%s: %s was open at %0d and closed at %0d edges, so its enable was not exercised",
                       group, gate_name[g], test_mode_opened[g], test_mode_closed[g]));
    end
    $display("txlc_gating_review_tb: %s: every one of %0d gates opened and closed on its enable, each open at %0d edges or more",
             group, GATES, fewest);
    test_mode = 1'b0;

    $display("txlc_gating_review_tb: %0d core cycles, %0d ring outputs, %0d history entries, %0d table cycles, %0d phase reads, %0d capture reads checked",
             cycle, ring_checks, history_checks, table_checks, coef_reads, capture_reads);
    $display("txlc_gating_review_tb: %0d gated edges of %0d gates checked against their enable and scan_en",
             monitored_edges * GATES, GATES);
    if (errors == 0)
      $display("REVIEW PASS");
    else
      $display("REVIEW FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(150000.0 * CORE_PERIOD);
    $display("REVIEW FAIL watchdog: %s did not finish", group);
    $finish;
  end

endmodule
