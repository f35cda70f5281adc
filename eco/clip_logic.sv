// Clip flag patch logic

// Every register input is the inverting scan output (QN) of the register
// that release 1.1 holds, so each name ends in _n. The outputs drive the D
// pin of the new sticky bit and the D pin of read data hold bit 4.
module txlc_clip_logic (
  input  logic [31:0] rx_data_input_n,
  input  logic [31:0] queue_head_n,
  input  logic        rx_valid_input_n,
  input  logic        enable_n,
  input  logic        pairing_n,
  input  logic        armed_n,
  input  logic [3:0]  gap_count_n,
  input  logic [3:0]  gap_n,
  input  logic [1:0]  queue_count_n,
  input  logic        reset_pipe_n,
  input  logic        request_sync_n,
  input  logic        ack_flag_n,
  input  logic        write_hold_n,
  input  logic [15:0] address_hold_n,
  input  logic        wdata_hold_4_n,
  input  logic        clip_sticky_n,
  input  logic        read_hold_4_next,
  output logic        clip_sticky_next,
  output logic        read_hold_4_next_eco
);

  logic [31:0] sample;
  logic [31:0] head;
  logic        pop;
  logic        clip;
  logic        reset;
  logic        pending;
  logic        status_address;
  logic        clear;
  logic        sticky;

  // Flag a subtraction that leaves the 16-bit range
  function automatic logic saturates(input logic signed [15:0] value,
                                     input logic signed [15:0] estimate_part);
    logic signed [16:0] difference;
    difference = 17'(value) - 17'(estimate_part);
    return difference > 17'sd32767 || difference < -17'sd32768;
  endfunction

  assign sample = ~rx_data_input_n;
  assign head = ~queue_head_n;
  assign sticky = ~clip_sticky_n;

  // Pop of the queue, as the canceller decodes it
  assign pop = !rx_valid_input_n && !enable_n &&
               (!pairing_n || (!armed_n && ~gap_count_n >= ~gap_n)) &&
               queue_count_n != 2'b11;
  assign clip = pop && (saturates(sample[31:16], head[31:16]) || saturates(sample[15:0], head[15:0]));

  // Clear by a register write of bit 4 to STATUS
  assign reset = reset_pipe_n;
  assign pending = !request_sync_n && ack_flag_n && !reset;
  assign status_address = ~address_hold_n == 16'h0003;
  assign clear = pending && !write_hold_n && status_address && !wdata_hold_4_n;
  assign clip_sticky_next = !reset && ((sticky && !clear) || clip);

  // Read STATUS bit 4 while the read data hold tracks
  assign read_hold_4_next_eco = read_hold_4_next || (!request_sync_n && ack_flag_n && status_address && sticky);

endmodule
