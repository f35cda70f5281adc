// Capture of carriers and residual

module txlc_capture (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  gap,
  input  logic        take,
  output logic        take_mark,
  input  logic        estimate_mark,
  input  logic        carrier_valid,
  input  logic [31:0] car1_aligned,
  input  logic [31:0] car2_aligned,
  input  logic        residual_valid,
  input  logic [31:0] residual_sample,
  input  logic        access_pending,
  input  logic        read_request,
  input  logic [1:0]  read_memory,
  input  logic [7:0]  read_word,
  input  logic [1:0]  read_slot,
  output logic        read_granted,
  output logic [31:0] read_data,
  output logic        busy,
  output logic        done
);

  logic         mark_pending;
  logic         estimate_wait;
  logic         residual_armed;
  logic [4:0]   residual_count;
  logic         residual_open;
  logic         carrier_mark_held;
  logic         carrier_mark_input;
  logic         carrier_valid_input;
  logic [31:0]  car1_sample;
  logic [31:0]  car2_sample;
  logic         carrier_active;
  logic         residual_active;
  logic [9:0]   carrier_index;
  logic [9:0]   residual_index;
  logic         carrier_first;
  logic         residual_first;
  logic         carrier_store;
  logic         residual_store;
  logic         carrier_write;
  logic         residual_write;
  logic         mark_pending_next;
  logic         estimate_wait_next;
  logic         residual_armed_next;
  logic         carrier_active_next;
  logic         residual_active_next;
  logic         busy_next;
  logic [2:0]   carrier_clock;
  logic [2:0]   residual_clock;
  logic [2:0][31:0] car1_word;
  logic [2:0][31:0] car2_word;
  logic [2:0][31:0] residual_word;
  logic         read_car1;
  logic         read_car2;
  logic         read_residual;
  logic [3:0]   car1_take;
  logic [3:0]   car2_take;
  logic [3:0]   residual_take;
  logic [3:0]   car1_take_held;
  logic [3:0]   car2_take_held;
  logic [3:0]   residual_take_held;
  logic [127:0] car1_read_data;
  logic [127:0] car2_read_data;
  logic [127:0] residual_read_data;
  logic [3:0][31:0] slice_data;
  logic         carrier_ram_enable;
  logic         residual_ram_enable;
  logic         car1_ram_clock;
  logic         car2_ram_clock;
  logic         residual_ram_clock;

  // Mark the first sample taken from the start on
  assign take_mark = take && (start || mark_pending);
  assign mark_pending_next = mark_pending && !take;

  // Register the aligned pair beside the ring, with the mark of its take
  always_ff @(posedge clock) begin
    if (reset) begin
      carrier_mark_held <= 1'b0;
      carrier_mark_input <= 1'b0;
      carrier_valid_input <= 1'b0;
    end else begin
      carrier_mark_held <= take_mark;
      carrier_mark_input <= carrier_mark_held && !start;
      carrier_valid_input <= carrier_valid;
    end
  end

  always_ff @(posedge clock) begin
    car1_sample <= car1_aligned;
    car2_sample <= car2_aligned;
  end

  // Store 1,024 carrier pairs from the marked one. The start is left out of
  // the store and next-state terms and clears the state registers instead,
  // because it arrives late from the register decode. A store in the start
  // cycle itself only writes the old record's slot and is overwritten.
  assign carrier_first = carrier_valid_input && carrier_mark_input;
  assign carrier_store = carrier_valid_input && (carrier_active || carrier_mark_input);
  assign carrier_active_next = (carrier_active || carrier_first) && !(carrier_store && carrier_index == 10'd1023);

  // Start the residual record at the first receive sample at least G cycles
  // after the marked estimate. The residual leaves one cycle after its sample
  // was in the input register, so the count must exceed G here.
  assign estimate_wait_next = take_mark || (estimate_wait && !estimate_mark);
  assign residual_first = residual_armed && residual_valid && residual_open;
  assign residual_armed_next = (estimate_wait && estimate_mark) || (residual_armed && !residual_first);
  assign residual_store = residual_valid && (residual_active || residual_first);
  assign residual_active_next = (residual_active || residual_first) && !(residual_store && residual_index == 10'd1023);

  always_ff @(posedge clock) begin
    if (estimate_mark)
      residual_count <= 5'd0;
    else if (residual_count != 5'd31)
      residual_count <= residual_count + 5'd1;
  end

  // Compare with G one cycle ahead, off the path to the record's state
  always_ff @(posedge clock) begin
    residual_open <= !estimate_mark && residual_count >= 5'(gap);
  end

  // Stay busy until both records are complete
  assign busy = mark_pending || estimate_wait || residual_armed || carrier_active || residual_active;
  assign busy_next = mark_pending_next || estimate_wait_next || residual_armed_next || carrier_active_next || residual_active_next;

  always_ff @(posedge clock) begin
    if (reset) begin
      mark_pending <= 1'b0;
      estimate_wait <= 1'b0;
      residual_armed <= 1'b0;
      carrier_active <= 1'b0;
      residual_active <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      mark_pending <= !take;
      estimate_wait <= take;
      residual_armed <= 1'b0;
      carrier_active <= 1'b0;
      residual_active <= 1'b0;
      done <= 1'b0;
    end else begin
      mark_pending <= mark_pending_next;
      estimate_wait <= estimate_wait_next;
      residual_armed <= residual_armed_next;
      carrier_active <= carrier_active_next;
      residual_active <= residual_active_next;
      if (busy && !busy_next)
        done <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (start)
      carrier_index <= 10'd0;
    else if (carrier_store)
      carrier_index <= carrier_index + 10'd1;
    if (start)
      residual_index <= 10'd0;
    else if (residual_store)
      residual_index <= residual_index + 10'd1;
  end

  // Assemble three samples of a word behind clock gates, the fourth goes straight in
  for (genvar s = 0; s < 3; s++) begin : g_word
    txlc_clock_gate u_carrier_gate (
      .clock       (clock),
      .enable      (carrier_store && carrier_index[1:0] == 2'(s)),
      .test_enable (scan_en),
      .gated_clock (carrier_clock[s])
    );

    txlc_clock_gate u_residual_gate (
      .clock       (clock),
      .enable      (residual_store && residual_index[1:0] == 2'(s)),
      .test_enable (scan_en),
      .gated_clock (residual_clock[s])
    );

    logic [31:0] car1_slot;
    logic [31:0] car2_slot;
    logic [31:0] residual_slot;

    always_ff @(posedge carrier_clock[s]) begin
      car1_slot <= car1_sample;
      car2_slot <= car2_sample;
    end

    always_ff @(posedge residual_clock[s]) begin
      residual_slot <= residual_sample;
    end

    assign car1_word[s] = car1_slot;
    assign car2_word[s] = car2_slot;
    assign residual_word[s] = residual_slot;
  end

  assign carrier_write = carrier_store && carrier_index[1:0] == 2'd3;
  assign residual_write = residual_store && residual_index[1:0] == 2'd3;

  // Let a register read wait behind a write to its memory
  assign read_granted = read_request && !(read_memory == 2'd2 ? residual_write : carrier_write);
  assign read_car1 = read_granted && read_memory == 2'd0;
  assign read_car2 = read_granted && read_memory == 2'd1;
  assign read_residual = read_granted && read_memory == 2'd2;

  // Clock the memories only in write cycles and while a register access is
  // pending. The pending access covers every read, and the enables come from
  // core_clk flip-flops alone, not from the register port's address hold.
  assign carrier_ram_enable = carrier_write || access_pending;
  assign residual_ram_enable = residual_write || access_pending;

  txlc_clock_gate u_car1_ram_gate (
    .clock       (clock),
    .enable      (carrier_ram_enable),
    .test_enable (scan_en),
    .gated_clock (car1_ram_clock)
  );

  txlc_clock_gate u_car2_ram_gate (
    .clock       (clock),
    .enable      (carrier_ram_enable),
    .test_enable (scan_en),
    .gated_clock (car2_ram_clock)
  );

  txlc_clock_gate u_residual_ram_gate (
    .clock       (clock),
    .enable      (residual_ram_enable),
    .test_enable (scan_en),
    .gated_clock (residual_ram_clock)
  );

  txlc_ram_256x128 u_cap_car1_ram (
    .clock        (car1_ram_clock),
    .chip_enable  (carrier_write || read_car1),
    .write_enable (carrier_write),
    .address      (carrier_write ? carrier_index[9:2] : read_word),
    .write_data   ({car1_sample, car1_word[2], car1_word[1], car1_word[0]}),
    .read_data    (car1_read_data)
  );

  txlc_ram_256x128 u_cap_car2_ram (
    .clock        (car2_ram_clock),
    .chip_enable  (carrier_write || read_car2),
    .write_enable (carrier_write),
    .address      (carrier_write ? carrier_index[9:2] : read_word),
    .write_data   ({car2_sample, car2_word[2], car2_word[1], car2_word[0]}),
    .read_data    (car2_read_data)
  );

  txlc_ram_256x128 u_cap_res_ram (
    .clock        (residual_ram_clock),
    .chip_enable  (residual_write || read_residual),
    .write_enable (residual_write),
    .address      (residual_write ? residual_index[9:2] : read_word),
    .write_data   ({residual_sample, residual_word[2], residual_word[1], residual_word[0]}),
    .read_data    (residual_read_data)
  );

  // Pick the sample from the word read in the previous cycle
  // The select is held as one flip-flop per memory and 32-bit slice, each
  // with 32 loads beside that slice's read pins. A single decoded select drove
  // 112 loads along the residual memory's pin edge and broke the slew limit
  // after routing (run R17).
  for (genvar s = 0; s < 4; s++) begin : g_take
    assign car1_take[s] = read_memory == 2'd0 && read_slot == 2'(s);
    assign car2_take[s] = read_memory == 2'd1 && read_slot == 2'(s);
    assign residual_take[s] = read_memory[1] && read_slot == 2'(s);
  end

  always_ff @(posedge clock) begin
    car1_take_held <= car1_take;
    car2_take_held <= car2_take;
    residual_take_held <= residual_take;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign slice_data[s] = ({32{car1_take_held[s]}} & car1_read_data[32*s +: 32])
                         | ({32{car2_take_held[s]}} & car2_read_data[32*s +: 32])
                         | ({32{residual_take_held[s]}} & residual_read_data[32*s +: 32]);
  end

  assign read_data = slice_data[0] | slice_data[1] | slice_data[2] | slice_data[3];

endmodule
