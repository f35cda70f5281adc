// Transmit alignment ring

module txlc_ring (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [31:0] car1_data,
  input  logic [31:0] car2_data,
  input  logic        take,
  input  logic [7:0]  delay,
  output logic        held_valid,
  output logic [31:0] car1_aligned,
  output logic [31:0] car2_aligned
);

  logic [31:0] car1_input;
  logic [31:0] car2_input;
  logic [31:0] car1_held;
  logic [31:0] car2_held;
  logic [7:0]  write_pointer;
  logic        wrapped;
  logic [7:0]  read_address;
  logic        use_bypass;
  logic        use_zero;
  logic        ram_enable;
  logic        ram_clock;
  logic [7:0]  ram_address;
  logic [63:0] ram_read_data;

  // Register the carriers at the north pins
  always_ff @(posedge clock) begin
    car1_input <= car1_data;
    car2_input <= car2_data;
  end

  // Hold the sample for its write one cycle later
  always_ff @(posedge clock) begin
    car1_held <= car1_input;
    car2_held <= car2_input;
  end

  // Advance the write pointer after each write
  always_ff @(posedge clock) begin
    if (reset) begin
      held_valid <= 1'b0;
      write_pointer <= 8'd0;
      wrapped <= 1'b0;
    end else begin
      held_valid <= take;
      if (held_valid) begin
        write_pointer <= write_pointer + 8'd1;
        wrapped <= wrapped || (write_pointer == 8'hff);
      end
    end
  end

  // Choose the source of sample m - D
  assign read_address = write_pointer - delay;

  always_ff @(posedge clock) begin
    use_bypass <= (delay == 8'd0);
    use_zero <= !wrapped && (write_pointer < delay);
  end

  // Read m - D on the take, write m from the holding register next
  assign ram_enable = take || held_valid;
  assign ram_address = held_valid ? write_pointer : read_address;

  // Clock the memory only in its read and write cycles
  txlc_clock_gate u_ram_gate (
    .clock       (clock),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clock (ram_clock)
  );

  txlc_ram_256x64 u_ring_ram (
    .clock        (ram_clock),
    .chip_enable  (ram_enable),
    .write_enable (held_valid),
    .address      (ram_address),
    .write_data   ({car1_held, car2_held}),
    .read_data    (ram_read_data)
  );

  // Select the read data, the bypass or zeros for the history's input register
  always_comb begin
    if (use_bypass) begin
      car1_aligned = car1_held;
      car2_aligned = car2_held;
    end else if (use_zero) begin
      car1_aligned = 32'd0;
      car2_aligned = 32'd0;
    end else begin
      car1_aligned = ram_read_data[63:32];
      car2_aligned = ram_read_data[31:0];
    end
  end

endmodule
