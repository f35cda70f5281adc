// TXLC clock edge testbench

`timescale 1ns/1ps

package txlc_clock_edges_pkg;

  typedef struct {
    int         source;
    realtime    at;
    logic       chip_enable;
    logic       write_enable;
    logic [7:0] address;
  } edge_t;

  edge_t edges[$];
  string paths[$];

  function automatic int attach(input string path);
    paths.push_back(path);
    return paths.size() - 1;
  endfunction

  function automatic void record(input int source, input realtime at, input logic chip_enable,
                                 input logic write_enable, input logic [7:0] address);
    edge_t item;
    item.source = source;
    item.at = at;
    item.chip_enable = chip_enable;
    item.write_enable = write_enable;
    item.address = address;
    edges.push_back(item);
  endfunction

endpackage

// Probe on a clock gate cell
module txlc_gate_probe (
  input logic GCLK
);

  int source = -1;

  initial source = txlc_clock_edges_pkg::attach($sformatf("%m"));

  always @(posedge GCLK)
    txlc_clock_edges_pkg::record(source, $realtime, 1'b1, 1'b0, 8'd0);

endmodule

// Probe on an SRAM macro
module txlc_ram_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int source = -1;

  initial source = txlc_clock_edges_pkg::attach($sformatf("%m"));

  always @(posedge clk)
    txlc_clock_edges_pkg::record(source, $realtime, ce_in, we_in, addr_in);

endmodule

bind ICGx1_ASAP7_75t_R txlc_gate_probe u_probe (.GCLK(GCLK));
bind fakeram_256x64 txlc_ram_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram_256x128 txlc_ram_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_64x256 txlc_ram_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in),
                                             .addr_in({2'b00, addr_in}));

module txlc_clock_edges_tb;

  localparam int LANES = 4;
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

  localparam logic [31:0] BUSY = 32'h0000_0200;
  localparam logic [31:0] DONE = 32'h0000_0400;

  // Observed clocks
  localparam int RING_MEMORY = 0;
  localparam int COEF_MEMORY = 1;
  localparam int CAR1_MEMORY = 2;
  localparam int CAR2_MEMORY = 3;
  localparam int RESIDUAL_MEMORY = 4;
  localparam int RING_GATE = 5;
  localparam int COEF_GATE = 6;
  localparam int CAR1_GATE = 7;
  localparam int CAR2_GATE = 8;
  localparam int RESIDUAL_GATE = 9;
  localparam int SQUARE_GATE = 10;
  localparam int CONJUGATE_GATE = 14;
  localparam int TABLE_GATE = 18;
  localparam int CARRIER_SLOT = 22;
  localparam int RESIDUAL_SLOT = 25;
  localparam int STAGE_GATE = 28;
  localparam int SOURCES = 32;
  localparam int MEMORIES = 5;

  // Bounds from the specification, in core cycles from the pin cycle of the
  // take or receive sample
  localparam int HISTORY_SHIFT = 6;
  localparam int RING_FIRST_MIN = 2;
  localparam int RING_FIRST_MAX = 3;
  localparam int PHASE0_MIN = 2;
  localparam int PHASE0_MAX = 9;
  localparam int CARRIER_STORE_MIN = 3;
  localparam int CARRIER_STORE_MAX = 11;
  localparam int RESIDUAL_STORE_MIN = 3;
  localparam int RESIDUAL_STORE_MAX = 10;
  localparam int PERFORM_LIMIT = 6;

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
  longint  cycle = 0;
  realtime last_rise = 0.0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    last_rise = $realtime;
  end

  // Results
  string test_name = "stream";
  int    errors = 0;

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
  logic [31:0] random_state = 32'h6d2b_79f5;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // Probe names
  string resource_name[SOURCES];
  int    source_resource[$];

  initial begin
    resource_name[RING_MEMORY] = "ring memory";
    resource_name[COEF_MEMORY] = "coefficient memory";
    resource_name[CAR1_MEMORY] = "carrier 1 capture memory";
    resource_name[CAR2_MEMORY] = "carrier 2 capture memory";
    resource_name[RESIDUAL_MEMORY] = "residual capture memory";
    resource_name[RING_GATE] = "u_ring.u_ram_gate";
    resource_name[COEF_GATE] = "u_coef.u_ram_gate";
    resource_name[CAR1_GATE] = "u_capture.u_car1_ram_gate";
    resource_name[CAR2_GATE] = "u_capture.u_car2_ram_gate";
    resource_name[RESIDUAL_GATE] = "u_capture.u_residual_ram_gate";
    for (int k = 0; k < 4; k++) begin
      resource_name[SQUARE_GATE + k] = $sformatf("u_history.g_square[%0d]", k);
      resource_name[CONJUGATE_GATE + k] = $sformatf("u_history.g_conjugate[%0d]", k);
      resource_name[TABLE_GATE + k] = $sformatf("u_crossbar.g_table[%0d]", k);
      resource_name[STAGE_GATE + k] = $sformatf("u_coef.g_stage[%0d]", k);
    end
    for (int k = 0; k < 3; k++) begin
      resource_name[CARRIER_SLOT + k] = $sformatf("u_capture.g_word[%0d].u_carrier_gate", k);
      resource_name[RESIDUAL_SLOT + k] = $sformatf("u_capture.g_word[%0d].u_residual_gate", k);
    end
  end

  function automatic logic contains(input string text, input string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int resource_of(input string path);
    if (contains(path, "u_ring_ram"))
      return RING_MEMORY;
    if (contains(path, "u_coef_ram"))
      return COEF_MEMORY;
    if (contains(path, "u_cap_car1_ram"))
      return CAR1_MEMORY;
    if (contains(path, "u_cap_car2_ram"))
      return CAR2_MEMORY;
    if (contains(path, "u_cap_res_ram"))
      return RESIDUAL_MEMORY;
    if (contains(path, "u_ring") && contains(path, "u_ram_gate"))
      return RING_GATE;
    if (contains(path, "u_coef") && contains(path, "u_ram_gate"))
      return COEF_GATE;
    if (contains(path, "u_car1_ram_gate"))
      return CAR1_GATE;
    if (contains(path, "u_car2_ram_gate"))
      return CAR2_GATE;
    if (contains(path, "u_residual_ram_gate"))
      return RESIDUAL_GATE;
    for (int k = 0; k < 4; k++) begin
      if (contains(path, $sformatf("g_square[%0d]", k)))
        return SQUARE_GATE + k;
      if (contains(path, $sformatf("g_conjugate[%0d]", k)))
        return CONJUGATE_GATE + k;
      if (contains(path, $sformatf("g_table[%0d]", k)))
        return TABLE_GATE + k;
      if (contains(path, $sformatf("g_stage[%0d]", k)))
        return STAGE_GATE + k;
    end
    for (int k = 0; k < 3; k++) begin
      if (contains(path, $sformatf("g_word[%0d]", k)) && contains(path, "u_carrier_gate"))
        return CARRIER_SLOT + k;
      if (contains(path, $sformatf("g_word[%0d]", k)) && contains(path, "u_residual_gate"))
        return RESIDUAL_SLOT + k;
    end
    return -1;
  endfunction

  // Map every probe to one gate or memory of the specification
  task automatic attach_probes();
    int count[SOURCES];
    int resource;
    for (int r = 0; r < SOURCES; r++)
      count[r] = 0;
    foreach (txlc_clock_edges_pkg::paths[i]) begin
      resource = resource_of(txlc_clock_edges_pkg::paths[i]);
      source_resource.push_back(resource);
      if (resource < 0)
        fail($sformatf("probe %s is on no gate or memory that the specification names",
                       txlc_clock_edges_pkg::paths[i]));
      else
        count[resource] = count[resource] + 1;
    end
    for (int r = 0; r < SOURCES; r++) begin
      if (count[r] != 1)
        fail($sformatf("%0d probes found on %s, expected 1", count[r], resource_name[r]));
    end
    $display("txlc_clock_edges_tb: %s: %0d probes attached, on 27 clock gates and 5 SRAMs",
             test_name, txlc_clock_edges_pkg::paths.size());
  endtask

  // Edges as seen by the probes, by core cycle
  typedef struct {
    longint     at;
    logic       chip_enable;
    logic       write_enable;
    logic [7:0] address;
  } seen_t;

  seen_t  seen[SOURCES][$];
  longint edges_checked = 0;

  // Take the probes' edges, each at the rising edge of core_clk it must fall on
  task automatic drain();
    txlc_clock_edges_pkg::edge_t item;
    seen_t   entry;
    int      resource;
    realtime offset;
    while (txlc_clock_edges_pkg::edges.size() > 0) begin
      item = txlc_clock_edges_pkg::edges.pop_front();
      resource = item.source >= 0 && item.source < source_resource.size() ? source_resource[item.source] : -1;
      if (resource < 0)
        continue;
      offset = item.at - last_rise;
      if (offset > 0.0005 || offset < -0.0005) begin
        fail($sformatf("%s rises at %0.3f ns, %0.3f ns after the last rising edge of core_clk (cycle %0d)",
                       resource_name[resource], item.at, offset, cycle));
        continue;
      end
      entry.at = cycle;
      entry.chip_enable = item.chip_enable;
      entry.write_enable = item.write_enable;
      entry.address = item.address;
      seen[resource].push_back(entry);
    end
  endtask

  always @(negedge core_clk)
    if (source_resource.size() > 0)
      drain();

  // Stimulus, as driven at the ports
  typedef struct {
    longint at;
    int     set;
  } take_t;

  typedef struct {
    longint fall;
    longint rise;
  } reset_t;

  typedef struct {
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
    longint      taken;
    longint      performed_by;
    longint      released;
    logic        cut;
    int          cut_edge;
    int          gap;
  } access_t;

  take_t   takes[$];
  longint  receives[$];
  reset_t  resets[$];
  access_t accesses[$];

  // Register port monitor
  longint  reg_rise_cycle[$];
  access_t open_access;
  logic    access_open = 1'b0;
  logic    access_acked = 1'b0;
  int      set_now = 0;
  int      gap_now = 0;
  logic    set_changing = 1'b0;

  always @(posedge reg_clk) begin
    reg_rise_cycle.push_back(cycle);
    if (access_open && access_acked && !reg_req) begin
      open_access.released = cycle;
      accesses.push_back(open_access);
      access_open = 1'b0;
    end
    if (!access_open && reg_req && reg_rst_n) begin
      open_access = '{default: 0};
      open_access.we = reg_we;
      open_access.addr = reg_addr;
      open_access.wdata = reg_wdata;
      open_access.taken = cycle;
      open_access.performed_by = -1;
      open_access.released = -1;
      open_access.gap = gap_now;
      access_open = 1'b1;
      access_acked = 1'b0;
      set_changing = reg_we && reg_addr == ADDR_CTRL;
    end
  end

  always @(negedge reg_clk) begin
    if (access_open && !access_acked && reg_ack) begin
      access_acked = 1'b1;

      // reg_ack rises at the second or third reg_clk edge after the core
      // performs the access, so it was performed before the edge before
      open_access.performed_by = reg_rise_cycle[reg_rise_cycle.size() - 2];
      if (open_access.we && open_access.addr == ADDR_CTRL)
        set_now = int'(open_access.wdata[6:4]);
      if (open_access.we && open_access.addr == ADDR_ALIGN)
        gap_now = int'(open_access.wdata[19:16]);
      set_changing = 1'b0;
    end
  end

  always @(negedge reg_rst_n) begin
    if (access_open) begin
      open_access.cut = 1'b1;
      open_access.cut_edge = reg_rise_cycle.size();
      accesses.push_back(open_access);
      access_open = 1'b0;
      set_changing = 1'b0;
    end
  end

  // Stream and core reset driver
  typedef struct {
    longint at;
    logic   valid1;
    logic   valid2;
  } carrier_t;

  carrier_t carrier_plan[$];
  logic     receive_plan[longint];
  longint   reset_fall_at = -1;
  int       reset_length = 0;
  logic     core_down = 1'b1;
  longint   core_ready = 0;
  longint   last_take = -1000;
  int       early_samples = 0;

  task automatic idle_inputs();
    car1_valid = 1'b0;
    car2_valid = 1'b0;
    rx_valid = 1'b0;
    car1_data = next_random();
    car2_data = next_random();
    rx_data = next_random();
  endtask

  always @(negedge core_clk) begin
    take_t item;
    idle_inputs();
    if (carrier_plan.size() > 0 && carrier_plan[0].at < cycle) begin
      fail($sformatf("carrier sample planned for cycle %0d passed", carrier_plan[0].at));
      void'(carrier_plan.pop_front());
    end
    if (carrier_plan.size() > 0 && carrier_plan[0].at == cycle) begin
      car1_valid = carrier_plan[0].valid1;
      car2_valid = carrier_plan[0].valid2;

      // A sample is taken out of reset, at least 8 cycles after the last one
      if (car1_valid && !core_down && cycle >= core_ready) begin
        if (cycle - last_take >= 8) begin
          item.at = cycle;
          item.set = set_changing ? -1 : set_now;
          takes.push_back(item);
          last_take = cycle;
        end else begin
          early_samples = early_samples + 1;
        end
      end
      void'(carrier_plan.pop_front());
    end
    if (receive_plan.exists(cycle)) begin
      rx_valid = 1'b1;
      if (!core_down && cycle >= core_ready)
        receives.push_back(cycle);
      receive_plan.delete(cycle);
    end

    // The sample of the cycle in which core_rst_n falls is still taken
    if (reset_fall_at == cycle) begin
      core_rst_n = 1'b0;
      core_down = 1'b1;
      resets.push_back('{cycle, -1});
      set_now = 0;
      gap_now = 0;
    end else if (core_down && reset_fall_at >= 0 && cycle == reset_fall_at + reset_length) begin
      core_rst_n = 1'b1;
      core_down = 1'b0;
      resets[resets.size() - 1].rise = cycle;
      core_ready = cycle + 4;
      reset_fall_at = -1;
    end
  end

  // Plan carriers at 122.88 MS/s, or every 8 cycles, with receive samples
  // receive_delay cycles after each sample that is taken
  longint stream_end = 0;

  task automatic plan_stream(input longint origin, input int count, input logic back_to_back,
                             input int receive_delay, input logic irregular);
    carrier_t item;
    longint   at;
    longint   last;
    last = -1000;
    for (int n = 0; n < count; n++) begin
      if (back_to_back)
        at = origin + 8 * n;
      else
        at = origin + longint'($floor(n * STREAM_PERIOD + 0.3));
      if (irregular && n >= count / 3)
        at = at + 57;
      if (irregular && n >= 2 * count / 3)
        at = at + 140;
      item.at = at;
      item.valid1 = 1'b1;
      item.valid2 = !(irregular && n % 23 == 11);
      carrier_plan.push_back(item);
      if (receive_delay > 0)
        receive_plan[at + receive_delay] = 1'b1;

      // Drop a sample 3 to 7 cycles after a taken one, or strobe carrier 2 alone
      if (irregular && n % 17 == 5) begin
        item.at = at + 3 + n % 5;
        item.valid1 = 1'b1;
        item.valid2 = 1'b1;
        carrier_plan.push_back(item);
      end else if (irregular && n % 19 == 7) begin
        item.at = at + 4;
        item.valid1 = 1'b0;
        item.valid2 = 1'b1;
        carrier_plan.push_back(item);
      end
      last = at;
    end
    stream_end = last + receive_delay;
  endtask

  task automatic wait_stream();
    while (carrier_plan.size() > 0 || receive_plan.size() > 0)
      @(negedge core_clk);
  endtask

  // Register master, four-phase handshake on the falling edge of reg_clk
  logic master_busy = 1'b0;
  int   master_accesses = 0;

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    while (master_busy)
      @(negedge reg_clk);
    master_busy = 1'b1;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited = waited + 1;
    end while (!reg_ack && waited < 600);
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
    master_accesses = master_accesses + 1;
    master_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
  endtask

  task automatic read_register(input logic [15:0] addr);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
  endtask

  // Raise a request and cut it with reg_rst_n after some reg_clk cycles.
  // The master shares the reset, so its request falls with it.
  task automatic cut_request(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                             input int cycles);
    while (master_busy)
      @(negedge reg_clk);
    master_busy = 1'b1;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    repeat (cycles) @(negedge reg_clk);
    register_reset(2);
    master_busy = 1'b0;
  endtask

  // Pulse reg_rst_n, then wait for the port to leave reset four reg_clk
  // cycles after the rise
  task automatic register_reset(input int length);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // Core reset from the next core cycle, for a number of cycles
  task automatic core_reset(input int length);
    @(negedge core_clk);
    reset_length = length;
    reset_fall_at = cycle + 1;
    while (reset_fall_at >= 0)
      @(negedge core_clk);
  endtask

  // Register traffic beside the stream
  logic background = 1'b0;
  int   traffic_accesses = 0;

  task automatic traffic(input logic coefficient_writes);
    int choice;
    while (background) begin
      choice = random_range(0, 11);
      case (choice)
        0, 1: read_register(ADDR_PRUNE + 16'(random_range(0, 63)));
        2: write_register(ADDR_PRUNE + 16'(8 * random_range(0, 7) + random_range(0, 7)),
                          {19'd0, 5'(random_range(0, 31)), 3'd0, 5'(random_range(0, 31))});
        3: read_register(ADDR_COEF_STAGE + 16'(random_range(0, 7)));
        4: write_register(ADDR_COEF_STAGE + 16'(random_range(0, 7)),
                          {8'd0, next_random() & 32'h00ff_ffff});
        5: read_register(random_range(0, 1) == 0 ? ADDR_ID : ADDR_STATUS);
        6: read_register(random_range(0, 1) == 0 ? ADDR_CTRL : ADDR_ALIGN);
        7, 8: read_register(ADDR_CAP_CAR1 + 16'(random_range(0, 3 * CAPTURE_SAMPLES - 1)));
        9: begin
          if (coefficient_writes)
            write_register(ADDR_COEF_WRITE, 32'(random_range(0, 63)));
          else
            read_register(ADDR_COEF_WRITE);
        end
        10: read_register(16'h0200 + 16'(random_range(0, 255)));
        default: write_register(16'h0006 + 16'(random_range(0, 9)), next_random());
      endcase
      traffic_accesses = traffic_accesses + 1;
    end
  endtask

  task automatic stream_with_traffic(input logic coefficient_writes);
    background = 1'b1;
    fork
      begin
        wait_stream();
        background = 1'b0;
      end
      traffic(coefficient_writes);
    join
  endtask

  // Write the eight words of a coefficient set through the staging registers
  task automatic write_set(input int set);
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < LANES; l++)
        write_register(ADDR_COEF_STAGE + 16'(l), {8'd0, next_random() & 32'h00ff_ffff});
      write_register(ADDR_COEF_WRITE, 32'(8 * set + p));
    end
  endtask

  task automatic write_table(input int count);
    for (int k = 0; k < count; k++)
      write_register(ADDR_PRUNE + 16'(8 * random_range(0, 7) + random_range(0, LANES - 1)),
                     {19'd0, 5'(random_range(0, 31)), 3'd0, 5'(random_range(0, 31))});
  endtask

  // Expected behaviour of one stretch of cycles.  Items carry the window of
  // cycles that the specification allows.
  typedef struct {
    int     resource;
    longint first;
    longint last;
    logic   write;
    int     address;
    logic   required;
    logic   single;
    int     hits;
    longint base;
    string  what;
  } window_t;

  typedef struct {
    int     resource;
    longint first;
    longint last;
    string  what;
  } span_t;

  localparam int NO_READ = -1000;

  window_t windows[$];
  int      window_index[SOURCES][$];

  // Find the window of a resource that holds an edge, or -1
  function automatic int match_window(input int resource, input longint at, input logic compare,
                                      input logic write, input int address);
    int w;
    foreach (window_index[resource][n]) begin
      w = window_index[resource][n];
      if (at >= windows[w].first && at <= windows[w].last
          && (!compare || (windows[w].write == write && windows[w].address == address)))
        return w;
    end
    return -1;
  endfunction

  longint checked_to = 5;
  int     take_next = 0;
  int     receive_next = 0;
  int     access_next = 0;
  int     ring_offset = -1;
  int     phase0_offset = -1;
  int     items_required = 0;
  int     store_min[4];
  int     store_max[4];
  int     captures_checked = 0;

  function automatic span_t make_span(input int resource, input longint first, input longint last,
                                      input string what);
    span_t item;
    item.resource = resource;
    item.first = first;
    item.last = last;
    item.what = what;
    return item;
  endfunction

  function automatic window_t make_window(input int resource, input longint first, input longint last,
                                          input logic write, input int address, input logic required,
                                          input logic single, input longint base, input string what);
    window_t item;
    item.resource = resource;
    item.first = first;
    item.last = last;
    item.write = write;
    item.address = address;
    item.required = required;
    item.single = single;
    item.hits = 0;
    item.base = base;
    item.what = what;
    return item;
  endfunction

  // Offsets of the capture stores from their take or receive sample
  function automatic void note_store(input int resource, input longint base, input longint at);
    int kind;
    if (base < 0)
      return;
    kind = (resource == RESIDUAL_MEMORY || (resource >= RESIDUAL_SLOT && resource < STAGE_GATE)) ? 1 : 0;
    kind = kind + (resource < MEMORIES ? 2 : 0);
    if (int'(at - base) < store_min[kind])
      store_min[kind] = int'(at - base);
    if (int'(at - base) > store_max[kind])
      store_max[kind] = int'(at - base);
  endfunction

  // Report the first two failures of each clock and kind, and count the rest
  int edge_failures[3 * SOURCES];

  task automatic edge_fail(input int resource, input int kind, input string text);
    edge_failures[3 * resource + kind] = edge_failures[3 * resource + kind] + 1;
    if (edge_failures[3 * resource + kind] <= 2)
      fail(text);
  endtask

  // Pick one of two words; a ternary would pad the shorter one
  function automatic string pick(input logic condition, input string yes, input string no);
    if (condition)
      return yes;
    return no;
  endfunction

  function automatic logic is_memory(input int resource);
    return resource < MEMORIES;
  endfunction

  function automatic logic reset_gated(input int resource);
    return (resource >= TABLE_GATE && resource < TABLE_GATE + 4)
           || (resource >= STAGE_GATE && resource < STAGE_GATE + 4);
  endfunction

  // A request taken near a core reset waits for the release
  function automatic logic reset_near(input longint at);
    foreach (resets[i]) begin
      if (resets[i].fall <= at + 8 && (resets[i].rise < 0 || resets[i].rise + 6 >= at))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A sample close before a core reset may lose its later edges to the reset
  function automatic logic take_certain(input longint at);
    foreach (resets[i]) begin
      if (resets[i].fall >= at && resets[i].fall < at + 24)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read the ring and phase 0 offsets from the first sample of the run
  task automatic learn_offsets(input longint hi);
    longint at;
    if (ring_offset >= 0 || take_next >= takes.size())
      return;
    at = takes[take_next].at;
    if (at + 20 > hi)
      return;
    ring_offset = 0;
    foreach (seen[RING_MEMORY][i]) begin
      if (seen[RING_MEMORY][i].at > at && ring_offset == 0)
        ring_offset = int'(seen[RING_MEMORY][i].at - at);
    end
    phase0_offset = 0;
    foreach (seen[COEF_MEMORY][i]) begin
      if (seen[COEF_MEMORY][i].at > at && phase0_offset == 0 && seen[COEF_MEMORY][i].chip_enable
          && !seen[COEF_MEMORY][i].write_enable)
        phase0_offset = int'(seen[COEF_MEMORY][i].at - at);
    end
    $display("txlc_clock_edges_tb: %s: first sample taken in pin cycle %0d: ring clocked %0d cycles later, phase 0 read %0d cycles later",
             test_name, at, ring_offset, phase0_offset);
    if (ring_offset < RING_FIRST_MIN || ring_offset > RING_FIRST_MAX) begin
      fail($sformatf("ring memory's first edge after the take in pin cycle %0d comes %0d cycles later, not %0d to %0d",
                     at, ring_offset, RING_FIRST_MIN, RING_FIRST_MAX));
      ring_offset = RING_FIRST_MIN;
    end
    if (phase0_offset < PHASE0_MIN || phase0_offset > PHASE0_MAX) begin
      fail($sformatf("coefficient memory's phase 0 read after the take in pin cycle %0d comes %0d cycles later, not %0d to %0d",
                     at, phase0_offset, PHASE0_MIN, PHASE0_MAX));
      phase0_offset = PHASE0_MIN;
    end
  endtask

  task automatic check_range(input string what);
    longint    lo;
    longint    hi;
    int        stretch;
    bit        forbid[];
    bit        reset_open[];
    int        pending[];
    bit        stage_window[];
    byte       ring_kind[];
    bit        ring_required[];
    bit        ring_hit[];
    int        coef_address[];
    bit        coef_required[];
    bit        coef_hit[];
    bit        history_allowed[];
    bit        history_required[];
    bit        has_edge[];
    bit        carrier_written[];
    span_t     spans[$];
    access_t   request;
    seen_t     entry;
    longint    first;
    longint    last;
    longint    fall;
    longint    rise;
    longint    e;
    int        i;
    int        count;
    int        matched;
    int        lane;
    int        memory;
    int        start;
    int        receive_first;
    int        errors_before;
    int        takes_in_range;
    int        accesses_in_range;
    longint    edges_in_range;
    string     text;

    drain();
    lo = checked_to + 1;
    hi = cycle;
    checked_to = hi;
    stretch = int'(hi - lo + 1);
    errors_before = errors;
    forbid = new[stretch];
    reset_open = new[stretch];
    pending = new[stretch];
    stage_window = new[4 * stretch];
    ring_kind = new[stretch];
    ring_required = new[stretch];
    ring_hit = new[stretch];
    coef_address = new[stretch];
    coef_required = new[stretch];
    coef_hit = new[stretch];
    history_allowed = new[stretch];
    history_required = new[stretch];
    has_edge = new[SOURCES * stretch];
    carrier_written = new[stretch];
    for (int k = 0; k < stretch; k++)
      coef_address[k] = NO_READ;
    windows.delete();
    for (int r = 0; r < SOURCES; r++)
      window_index[r].delete();
    for (int k = 0; k < 3 * SOURCES; k++)
      edge_failures[k] = 0;

    // Core resets: the gates of the memories, the history and the capture
    // words stay closed, and those of the table and staging open
    foreach (resets[n]) begin
      fall = resets[n].fall;
      rise = resets[n].rise < 0 ? hi + 10 : resets[n].rise;
      for (e = fall + 4; e <= rise + 4; e++)
        if (e >= lo && e <= hi)
          forbid[e - lo] = 1'b1;
      for (e = fall + 2; e <= rise + 5; e++)
        if (e >= lo && e <= hi)
          reset_open[e - lo] = 1'b1;
      if (fall + 3 >= lo && rise + 4 <= hi) begin
        for (int k = 0; k < 4; k++) begin
          spans.push_back(make_span(TABLE_GATE + k, fall + 3, rise + 4, "the core reset"));
          spans.push_back(make_span(STAGE_GATE + k, fall + 3, rise + 4, "the core reset"));
        end
      end
    end

    // Register accesses: pending until performed, staging gates open under
    // the synchronized request of a staging write
    accesses_in_range = 0;
    while (access_next < accesses.size() && accesses[access_next].taken <= hi) begin
      request = accesses[access_next];
      access_next = access_next + 1;
      accesses_in_range = accesses_in_range + 1;
      first = request.taken + 1;
      if (request.cut) begin
        last = request.cut_edge + 2 < reg_rise_cycle.size() ? reg_rise_cycle[request.cut_edge + 2] + 4 : hi;
        if (request.performed_by >= 0 && request.performed_by + 1 < last)
          last = request.performed_by + 1;
      end else begin
        last = request.performed_by + 1;

        // An access that does not wait is performed in the second to fourth
        // core cycle after the edge that takes it; a capture read can wait
        // one more cycle behind a capture write
        if (!(request.we && request.addr == ADDR_COEF_WRITE) && !reset_near(request.taken)) begin
          fall = request.taken + PERFORM_LIMIT
                 + (!request.we && request.addr >= ADDR_CAP_CAR1 ? 1 : 0);
          if (fall < last)
            last = fall;
        end
      end
      for (e = first; e <= last; e++)
        if (e >= lo && e <= hi)
          pending[e - lo] = pending[e - lo] + 1;
      text = $sformatf("the %s of 0x%04x taken in cycle %0d", pick(request.we, "write", "read"), request.addr,
                       request.taken);
      if (request.we && request.addr >= ADDR_COEF_STAGE && request.addr < ADDR_COEF_STAGE + LANES) begin
        lane = int'(request.addr - ADDR_COEF_STAGE);
        fall = request.cut ? last : request.released + 4;
        for (e = first; e <= fall; e++)
          if (e >= lo && e <= hi)
            stage_window[lane * stretch + e - lo] = 1'b1;
        if (!request.cut)
          spans.push_back(make_span(STAGE_GATE + lane, first, last, text));
      end
      if (!request.cut) begin
        for (int k = 0; k < 4; k++)
          spans.push_back(make_span(TABLE_GATE + k, first, last, text));
        for (int r = COEF_MEMORY; r <= RESIDUAL_MEMORY; r++)
          spans.push_back(make_span(r, first, last, text));
      end
      if (request.we && request.addr == ADDR_COEF_WRITE)
        windows.push_back(make_window(COEF_MEMORY, first, last, 1'b1, int'(request.wdata[5:0]), !request.cut,
                                      1'b1, -1, text));
      if (!request.we && request.addr >= ADDR_CAP_CAR1 && request.addr < ADDR_CAP_CAR1 + 3 * CAPTURE_SAMPLES) begin
        memory = CAR1_MEMORY + int'(request.addr - ADDR_CAP_CAR1) / CAPTURE_SAMPLES;
        windows.push_back(make_window(memory, first, last, 1'b0, int'(request.addr[9:2]), !request.cut,
                                      1'b0, -1, text));
      end

      // Capture: the next 1,024 samples taken and the residuals from q + G
      if (request.we && request.addr == ADDR_CAPTURE && request.wdata[0] && !request.cut) begin
        start = take_next;
        while (start < takes.size() && takes[start].at <= request.taken)
          start = start + 1;
        if (start < takes.size() && takes[start].at <= last + 2)
          fail($sformatf("test error: a sample was taken while the capture start of cycle %0d was pending",
                         request.taken));
        if (start + CAPTURE_SAMPLES > takes.size()) begin
          fail($sformatf("test error: only %0d samples taken after the capture start", takes.size() - start));
        end else begin
          receive_first = receive_next;
          while (receive_first < receives.size()
                 && receives[receive_first] < takes[start].at + 22 + longint'(request.gap))
            receive_first = receive_first + 1;
          if (receive_first + CAPTURE_SAMPLES > receives.size())
            fail($sformatf("test error: only %0d receive samples in the residual record",
                           receives.size() - receive_first));
          for (int k = 0; k < CAPTURE_SAMPLES; k++) begin
            e = takes[start + k].at;
            if (k % 4 < 3)
              windows.push_back(make_window(CARRIER_SLOT + k % 4, e + CARRIER_STORE_MIN, e + CARRIER_STORE_MAX,
                                            1'b0, 0, 1'b1, 1'b1, e, $sformatf("the store of carrier sample %0d", k)));
            else begin
              windows.push_back(make_window(CAR1_MEMORY, e + CARRIER_STORE_MIN, e + CARRIER_STORE_MAX,
                                            1'b1, k / 4, 1'b1, 1'b1, e, $sformatf("the write of carrier word %0d", k / 4)));
              windows.push_back(make_window(CAR2_MEMORY, e + CARRIER_STORE_MIN, e + CARRIER_STORE_MAX,
                                            1'b1, k / 4, 1'b1, 1'b1, e, $sformatf("the write of carrier word %0d", k / 4)));
            end
            if (receive_first + k < receives.size()) begin
              e = receives[receive_first + k];
              if (k % 4 < 3)
                windows.push_back(make_window(RESIDUAL_SLOT + k % 4, e + RESIDUAL_STORE_MIN, e + RESIDUAL_STORE_MAX,
                                              1'b0, 0, 1'b1, 1'b1, e, $sformatf("the store of residual sample %0d", k)));
              else
                windows.push_back(make_window(RESIDUAL_MEMORY, e + RESIDUAL_STORE_MIN, e + RESIDUAL_STORE_MAX,
                                              1'b1, k / 4, 1'b1, 1'b1, e, $sformatf("the write of residual word %0d", k / 4)));
            end
          end
          $display("txlc_clock_edges_tb: %s: capture started in cycle %0d: carrier record from the sample of pin cycle %0d, residual record from the receive sample of pin cycle %0d (G = %0d)",
                   test_name, request.taken, takes[start].at,
                   receive_first < receives.size() ? receives[receive_first] : -1, request.gap);
          captures_checked = captures_checked + 1;
        end
      end
    end

    // Samples taken: history shift, ring read and write, eight phase reads
    learn_offsets(hi);
    takes_in_range = 0;
    while (take_next < takes.size() && takes[take_next].at <= hi) begin
      e = takes[take_next].at;
      takes_in_range = takes_in_range + 1;
      if (e + HISTORY_SHIFT >= lo && e + HISTORY_SHIFT <= hi) begin
        history_allowed[e + HISTORY_SHIFT - lo] = 1'b1;
        history_required[e + HISTORY_SHIFT - lo] = take_certain(e);
      end
      if (ring_offset >= 0) begin
        for (int k = 0; k < 2; k++) begin
          if (e + ring_offset + k >= lo && e + ring_offset + k <= hi) begin
            ring_kind[e + ring_offset + k - lo] = byte'(k + 1);
            ring_required[e + ring_offset + k - lo] = take_certain(e);
          end
        end
        for (int p = 0; p < 8; p++) begin
          if (e + phase0_offset + p >= lo && e + phase0_offset + p <= hi) begin
            coef_address[e + phase0_offset + p - lo] = takes[take_next].set < 0 ? -1 - p
                                                                                 : 8 * takes[take_next].set + p;
            coef_required[e + phase0_offset + p - lo] = take_certain(e);
          end
        end
      end
      take_next = take_next + 1;
    end
    while (receive_next < receives.size() && receives[receive_next] <= hi)
      receive_next = receive_next + 1;

    foreach (windows[w])
      window_index[windows[w].resource].push_back(w);

    // Mark every edge, and the carrier memories' writes
    edges_in_range = 0;
    for (int r = 0; r < SOURCES; r++) begin
      foreach (seen[r][n]) begin
        e = seen[r][n].at;
        if (e >= lo && e <= hi) begin
          has_edge[r * stretch + e - lo] = 1'b1;
          edges_in_range = edges_in_range + 1;
          if ((r == CAR1_MEMORY || r == CAR2_MEMORY) && seen[r][n].chip_enable && seen[r][n].write_enable)
            carrier_written[e - lo] = 1'b1;
        end
      end
    end

    // Judge every edge
    for (int r = 0; r < SOURCES; r++) begin
      while (seen[r].size() > 0 && seen[r][0].at <= hi) begin
        entry = seen[r].pop_front();
        e = entry.at;
        if (e < lo)
          continue;
        i = int'(e - lo);
        if (forbid[i] && !reset_gated(r)) begin
          edge_fail(r, 0, $sformatf("%s %s in cycle %0d, during the core reset", resource_name[r],
                                    pick(is_memory(r), "clocked", "passes an edge"), e));
          continue;
        end
        if (r == RING_MEMORY) begin
          if (!entry.chip_enable)
            edge_fail(r, 1, $sformatf("ring memory clocked in cycle %0d with its chip enable low, though its gate opens on its chip enable", e));
          else if (ring_kind[i] == 0)
            edge_fail(r, 1, $sformatf("ring memory clocked with chip enable high in cycle %0d, which is neither the read nor the write of a sample taken",
                                      e));
          else if (entry.write_enable != (ring_kind[i] == 2))
            edge_fail(r, 1, $sformatf("ring memory %s in cycle %0d, where the %s of a sample is due",
                                      pick(entry.write_enable, "written", "read"), e, pick(ring_kind[i] == 2, "write", "read")));
          else
            ring_hit[i] = 1'b1;
        end else if (r == COEF_MEMORY) begin
          if (coef_address[i] != NO_READ && entry.chip_enable && !entry.write_enable
              && (coef_address[i] < 0 ? int'(entry.address[2:0]) == -1 - coef_address[i]
                                      : int'(entry.address) == coef_address[i])) begin
            coef_hit[i] = 1'b1;
          end else if (coef_address[i] != NO_READ && entry.chip_enable) begin
            edge_fail(r, 1, $sformatf("coefficient memory %s word %0d in cycle %0d, where the phase read of word %0d is due",
                                      pick(entry.write_enable, "writes", "reads"), entry.address, e, coef_address[i]));
          end else if (entry.chip_enable) begin
            matched = match_window(r, e, 1'b1, entry.write_enable, int'(entry.address));
            if (matched >= 0)
              windows[matched].hits = windows[matched].hits + 1;
            else
              edge_fail(r, 1, $sformatf("coefficient memory chip enable high in cycle %0d (%s word %0d) with no phase read and no COEF_WRITE due",
                                        e, pick(entry.write_enable, "write", "read"), entry.address));
          end else if (pending[i] == 0 && coef_address[i] == NO_READ) begin
            edge_fail(r, 1, $sformatf("coefficient memory clocked in cycle %0d with no phase read and no register access pending", e));
          end
        end else if (is_memory(r)) begin
          if (entry.chip_enable) begin
            matched = match_window(r, e, 1'b1, entry.write_enable, int'(entry.address));
            if (matched >= 0) begin
              windows[matched].hits = windows[matched].hits + 1;
              note_store(r, windows[matched].base, e);
            end else
              edge_fail(r, 1, $sformatf("%s chip enable high in cycle %0d (%s word %0d), where no capture write or register read of its record is due",
                                        resource_name[r], e, pick(entry.write_enable, "write", "read"), entry.address));
          end else if (pending[i] == 0 && !(r != RESIDUAL_MEMORY && carrier_written[i])) begin
            edge_fail(r, 1, $sformatf("%s clocked in cycle %0d with chip enable low, outside any register access and carrier word write",
                                      resource_name[r], e));
          end
        end else if (r >= SQUARE_GATE && r < TABLE_GATE) begin
          if (!history_allowed[i])
            edge_fail(r, 1, $sformatf("%s passes an edge in cycle %0d, which is no history shift", resource_name[r], e));
        end else if (r >= TABLE_GATE && r < TABLE_GATE + 4) begin
          if (pending[i] == 0 && !reset_open[i])
            edge_fail(r, 1, $sformatf("%s passes an edge in cycle %0d with no register access pending and no core reset",
                                      resource_name[r], e));
        end else if (r >= STAGE_GATE && r < STAGE_GATE + 4) begin
          if (!stage_window[(r - STAGE_GATE) * stretch + i] && !reset_open[i])
            edge_fail(r, 1, $sformatf("%s passes an edge in cycle %0d with no staging write of lane %0d and no core reset",
                                      resource_name[r], e, r - STAGE_GATE));
        end else if (r >= CARRIER_SLOT && r < STAGE_GATE) begin
          matched = match_window(r, e, 1'b0, 1'b0, 0);
          if (matched >= 0) begin
            windows[matched].hits = windows[matched].hits + 1;
            note_store(r, windows[matched].base, e);
          end else
            edge_fail(r, 1, $sformatf("%s passes an edge in cycle %0d, where no store of that slot is due", resource_name[r], e));
        end
      end
    end

    // Each SRAM gate clocks its memory and nothing else
    for (int m = 0; m < MEMORIES; m++) begin
      for (int k = 0; k < stretch; k++) begin
        if (has_edge[m * stretch + k] != has_edge[(m + RING_GATE) * stretch + k]) begin
          fail($sformatf("%s %s an edge in cycle %0d that %s %s", resource_name[m + RING_GATE],
                         pick(has_edge[(m + RING_GATE) * stretch + k], "passes", "does not pass"), lo + k,
                         resource_name[m], pick(has_edge[m * stretch + k], "sees", "does not see")));
          break;
        end
      end
    end

    // Edges that the specification requires
    items_required = 0;
    for (int k = 0; k < stretch; k++) begin
      if (history_required[k]) begin
        items_required = items_required + 1;
        for (int r = SQUARE_GATE; r < TABLE_GATE; r++)
          if (!has_edge[r * stretch + k])
            edge_fail(r, 2, $sformatf("%s passes no edge in cycle %0d, the history shift of the sample taken in pin cycle %0d",
                                      resource_name[r], lo + k, lo + k - HISTORY_SHIFT));
      end
      if (ring_required[k] && !ring_hit[k]) begin
        edge_fail(RING_MEMORY, 2, $sformatf("no ring %s in cycle %0d for the sample taken %0d cycles before",
                                            pick(ring_kind[k] == 2, "write", "read"), lo + k, ring_offset + ring_kind[k] - 1));
      end
      if (coef_required[k] && !coef_hit[k])
        edge_fail(COEF_MEMORY, 2, $sformatf("no phase read of coefficient word %0d in cycle %0d", coef_address[k], lo + k));
      if (ring_required[k] || coef_required[k])
        items_required = items_required + 1;
    end
    foreach (windows[w]) begin
      if (windows[w].required)
        items_required = items_required + 1;
      if (windows[w].required && windows[w].hits == 0 && is_memory(windows[w].resource))
        edge_fail(windows[w].resource, 2, $sformatf("%s: no %s of word %0d with chip enable high on the %s in cycles %0d to %0d", windows[w].what,
                                                    pick(windows[w].write, "write", "read"), windows[w].address,
                                                    resource_name[windows[w].resource], windows[w].first, windows[w].last));
      else if (windows[w].required && windows[w].hits == 0)
        edge_fail(windows[w].resource, 2, $sformatf("%s: no edge of %s in cycles %0d to %0d", windows[w].what, resource_name[windows[w].resource],
                                                    windows[w].first, windows[w].last));
      if (windows[w].single && windows[w].hits > 1)
        edge_fail(windows[w].resource, 1, $sformatf("%s: %0d %s edges in cycles %0d to %0d, expected one", windows[w].what, windows[w].hits,
                                                    resource_name[windows[w].resource], windows[w].first, windows[w].last));
    end
    foreach (spans[s]) begin
      count = 0;
      for (e = spans[s].first; e <= spans[s].last; e++)
        if (e >= lo && e <= hi && has_edge[spans[s].resource * stretch + e - lo]
            && (reset_gated(spans[s].resource) || !forbid[e - lo]))
          count = count + 1;
      items_required = items_required + 1;
      if (count == 0)
        edge_fail(spans[s].resource, 2, $sformatf("%s %s in cycles %0d to %0d, during %s", resource_name[spans[s].resource],
                                                  pick(is_memory(spans[s].resource), "is not clocked", "passes no edge"),
                                                  spans[s].first, spans[s].last, spans[s].what));
    end
    for (int k = 0; k < 3 * SOURCES; k++)
      if (edge_failures[k] > 2)
        fail($sformatf("%s: %0d more %s", resource_name[k / 3], edge_failures[k] - 2,
                       pick(k % 3 == 0, "edges during the core reset",
                            pick(k % 3 == 1, "edges outside the cycles of the specification", "missing edges"))));
    edges_checked = edges_checked + edges_in_range;

    $display("txlc_clock_edges_tb: %s: %s: cycles %0d to %0d, %0d samples taken, %0d register accesses, %0d edges checked, %0d required edges or windows, %0d errors",
             test_name, what, lo, hi, takes_in_range, accesses_in_range, edges_in_range, items_required,
             errors - errors_before);
  endtask

  // Let the stream and the register traffic end, then judge the cycles
  task automatic settle(input string what);
    background = 1'b0;
    wait_stream();
    while (master_busy || access_open)
      @(negedge reg_clk);
    repeat (60) @(negedge core_clk);
    check_range(what);
  endtask

  // Power-on reset of both domains
  task automatic power_on();
    idle_inputs();
    resets.push_back('{-3, -1});
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_down = 1'b0;
    resets[0].rise = cycle;
    core_ready = cycle + 4;
    repeat (4) @(negedge reg_clk);
  endtask

  // Common setup: sets, table and registers while the streams are quiet
  task automatic setup(input int set, input int delay, input int gap);
    write_register(ADDR_CTRL, {25'd0, 3'(set), 4'd1});
    write_register(ADDR_ALIGN, {12'd0, 4'(gap), 8'd0, 8'(delay)});
    write_set(set);
    write_table(10);
    for (int l = 0; l < 8; l++)
      read_register(ADDR_COEF_STAGE + 16'(l));
    write_register(ADDR_COEF_STAGE + 16'd5, 32'h00ab_cdef);
    read_register(ADDR_ID);
    read_register(ADDR_STATUS);
    read_register(ADDR_CAP_CAR1 + 16'd9);
    read_register(ADDR_CAP_CAR1 + 16'(CAPTURE_SAMPLES + 700));
    read_register(ADDR_CAP_CAR1 + 16'(2 * CAPTURE_SAMPLES + 1023));
    read_register(16'h0123);
    settle("setup with quiet streams");
  endtask

  // History line, ring and coefficient memory in traffic
  task automatic test_stream();
    logic [31:0] rdata;
    setup(2, 0, 4);

    plan_stream(cycle + 30, 160, 1'b0, 29, 1'b1);
    stream_with_traffic(1'b1);
    settle($sformatf("D = 0 at 122.88 MS/s with pauses, %0d early samples and single strobes", early_samples));

    write_register(ADDR_ALIGN, {12'd0, 4'd0, 8'd0, 8'd255});
    plan_stream(cycle + 30, 90, 1'b0, 0, 1'b0);
    stream_with_traffic(1'b1);
    write_register(ADDR_ALIGN, {12'd0, 4'd2, 8'd0, 8'd3});
    plan_stream(cycle + 30, 60, 1'b0, 51, 1'b0);
    stream_with_traffic(1'b1);
    settle("D = 255 and D = 3 in traffic");

    // Sweeps back to back leave no free cycle, so the COEF_WRITE waits for the pause
    write_register(ADDR_CTRL, {25'd0, 3'd5, 4'd1});
    write_set(5);
    plan_stream(cycle + 30, 60, 1'b1, 0, 1'b0);
    repeat (200) @(negedge core_clk);
    access(1'b1, ADDR_COEF_WRITE, 32'd44, rdata);
    if (cycle < stream_end)
      fail($sformatf("COEF_WRITE acknowledged in cycle %0d, before the back-to-back stream ends in cycle %0d",
                     cycle, stream_end));
    settle("set 5, back-to-back sweeps with a COEF_WRITE waiting for the pause");

    // Set switch in a pause, then the stream with every access kind
    write_register(ADDR_CTRL, {25'd0, 3'd7, 4'd0});
    plan_stream(cycle + 30, 120, 1'b0, 0, 1'b0);
    stream_with_traffic(1'b1);
    settle("set 7 with register traffic");
  endtask

  // Each reset alone, in traffic and with accesses raised during it
  task automatic test_resets();
    longint origin;
    setup(3, 0, 4);

    // Core reset in mid-traffic; the traffic's requests wait through it
    origin = cycle + 30;
    plan_stream(origin, 160, 1'b0, 29, 1'b0);
    background = 1'b1;
    fork
      begin
        while (cycle < origin + 500)
          @(negedge core_clk);
        core_reset(14);
        $display("txlc_clock_edges_tb: %s: core reset from pin cycle %0d to %0d in traffic", test_name,
                 resets[resets.size() - 1].fall, resets[resets.size() - 1].rise);
        wait_stream();
        background = 1'b0;
      end
      traffic(1'b1);
    join
    settle("core reset in traffic");

    // Register reset alone, cutting a COEF_WRITE that waits behind back-to-back sweeps
    write_register(ADDR_CTRL, {25'd0, 3'd3, 4'd1});
    plan_stream(cycle + 30, 50, 1'b1, 0, 1'b0);
    repeat (120) @(negedge core_clk);
    cut_request(1'b1, ADDR_COEF_WRITE, 32'd27, 6);
    write_register(ADDR_PRUNE + 16'(8 * 6 + 1), {19'd0, 5'd17, 3'd0, 5'd4});
    read_register(ADDR_COEF_STAGE + 16'd1);
    register_reset(1);
    write_register(ADDR_COEF_STAGE + 16'd3, 32'h0012_3456);
    settle("register reset alone in traffic, cutting a waiting COEF_WRITE");

    // Register reset cutting a staging write, and one cutting a table write
    cut_request(1'b1, ADDR_COEF_STAGE + 16'd2, 32'h0065_4321, 1);
    write_register(ADDR_COEF_STAGE + 16'd0, 32'h0011_1111);
    cut_request(1'b1, ADDR_PRUNE + 16'd3, 32'h0000_0505, 3);
    read_register(ADDR_PRUNE + 16'd3);
    settle("register resets cutting a staging and a table write");

    // Core reset with a staging write, a COEF_WRITE and a capture read raised during it
    fork
      core_reset(40);
      begin
        repeat (3) @(negedge reg_clk);
        write_register(ADDR_COEF_STAGE + 16'd1, 32'h00fe_dcba);
        write_register(ADDR_COEF_WRITE, 32'd9);
        read_register(ADDR_CAP_CAR1 + 16'(2 * CAPTURE_SAMPLES + 77));
      end
    join
    $display("txlc_clock_edges_tb: %s: core reset from pin cycle %0d to %0d with accesses raised during it",
             test_name, resets[resets.size() - 1].fall, resets[resets.size() - 1].rise);
    plan_stream(cycle + 20, 40, 1'b0, 0, 1'b0);
    stream_with_traffic(1'b1);
    settle("core reset with accesses raised during it");

    // Core reset that ends while a request is raised in its last cycles
    fork
      core_reset(12);
      begin
        repeat (2) @(negedge reg_clk);
        write_register(ADDR_PRUNE + 16'(8 * 2 + 3), {19'd0, 5'd1, 3'd0, 5'd2});
      end
    join
    settle("short core reset with a table write");
  endtask

  // Capture with register reads of all three records while it runs
  task automatic test_capture();
    logic [31:0] rdata;
    int          polls;
    setup(6, 1, 2);

    write_register(ADDR_CAPTURE, 32'd1);
    access(1'b0, ADDR_STATUS, 32'd0, rdata);
    if ((rdata & BUSY) == 0)
      fail($sformatf("STATUS 0x%08x after the capture start, BUSY expected", rdata));
    plan_stream(cycle + 30, CAPTURE_SAMPLES + 16, 1'b0, 35, 1'b0);
    stream_with_traffic(1'b1);
    polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'd0, rdata);
      polls = polls + 1;
    end while ((rdata & DONE) == 0 && polls < 20);
    if ((rdata & (BUSY | DONE)) != DONE)
      fail($sformatf("STATUS 0x%08x after the capture, DONE without BUSY expected", rdata));
    for (int k = 0; k < 12; k++)
      read_register(ADDR_CAP_CAR1 + 16'(random_range(0, 3 * CAPTURE_SAMPLES - 1)));
    settle("capture of 1,024 samples with register reads in traffic");

    plan_stream(cycle + 30, 40, 1'b0, 35, 1'b0);
    stream_with_traffic(1'b1);
    settle("stream after the capture");
  endtask

  // Count the accesses of each kind and the samples that a core reset may cut
  task automatic report_traffic();
    int table_writes;
    int stage_writes;
    int coefficient_writes;
    int capture_reads;
    int cut;
    int near_reset;
    table_writes = 0;
    stage_writes = 0;
    coefficient_writes = 0;
    capture_reads = 0;
    cut = 0;
    near_reset = 0;
    foreach (accesses[n]) begin
      if (accesses[n].we && accesses[n].addr >= ADDR_PRUNE && accesses[n].addr < ADDR_PRUNE + 64)
        table_writes = table_writes + 1;
      if (accesses[n].we && accesses[n].addr >= ADDR_COEF_STAGE && accesses[n].addr < ADDR_COEF_STAGE + 8)
        stage_writes = stage_writes + 1;
      if (accesses[n].we && accesses[n].addr == ADDR_COEF_WRITE)
        coefficient_writes = coefficient_writes + 1;
      if (!accesses[n].we && accesses[n].addr >= ADDR_CAP_CAR1)
        capture_reads = capture_reads + 1;
      if (accesses[n].cut)
        cut = cut + 1;
    end
    foreach (takes[n])
      if (!take_certain(takes[n].at))
        near_reset = near_reset + 1;
    $display("txlc_clock_edges_tb: %s: %0d table writes, %0d staging writes, %0d COEF_WRITEs, %0d capture reads, %0d requests cut by reg_rst_n, %0d core resets, %0d samples taken close before a core reset",
             test_name, table_writes, stage_writes, coefficient_writes, capture_reads, cut, resets.size() - 1,
             near_reset);
  endtask

  // Watchdog
  initial begin
    #200000.0;
    $display("BENCH FAIL watchdog: %s did not finish in 200 us", test_name);
    $finish;
  end

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("txlc_clock_edges_tb: %s: start", test_name);
    for (int k = 0; k < 4; k++) begin
      store_min[k] = 1000;
      store_max[k] = -1;
    end
    #0.05;
    attach_probes();
    power_on();

    case (test_name)
      "stream": test_stream();
      "resets": test_resets();
      "capture": test_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (takes.size() == 0 || edges_checked == 0)
      fail("no sample taken or no edge checked");
    if (test_name == "capture" && captures_checked != 1)
      fail($sformatf("%0d captures checked, expected 1", captures_checked));
    $display("txlc_clock_edges_tb: %s: %0d samples taken, %0d dropped early, %0d register accesses, %0d edges checked",
             test_name, takes.size(), early_samples, master_accesses, edges_checked);
    report_traffic();
    if (captures_checked > 0)
      $display("txlc_clock_edges_tb: %s: stores %0d to %0d cycles after the take, %0d to %0d after the receive sample; word writes %0d to %0d and %0d to %0d",
               test_name, store_min[0], store_max[0], store_min[1], store_max[1], store_min[2], store_max[2],
               store_min[3], store_max[3]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
