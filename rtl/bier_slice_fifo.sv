// Descriptor queue of four entries that marks empty BitStrings as they enter.
module bier_slice_fifo
  import bier_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push_valid,
  output logic              push_ready,
  input  logic [BITS-1:0]   push_bitstring,
  input  logic [HEADER-1:0] push_header,
  input  logic              pop,
  output logic              head_valid,
  output logic              head_zero,
  output logic [ROW_W-1:0]  head_row,
  output logic [1:0]        head_slot,
  input  logic [1:0]        read_slot,
  output logic [BITS-1:0]   read_bitstring,
  output logic [HEADER-1:0] read_header
);

  localparam int DEPTH = 4;

  // ENTRIES
  logic [DEPTH-1:0][BITS-1:0]   bitstring_q;
  logic [DEPTH-1:0][HEADER-1:0] header_q;
  logic [DEPTH-1:0]             zero_q;

  // POINTERS
  logic [1:0] write_q;
  logic [1:0] read_q;
  logic [2:0] count_q;
  logic       ready_q;
  logic       push;
  logic [2:0] count_next;

  assign push = push_valid & ready_q;
  assign count_next = count_q + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      ready_q <= 1'b1;
    end else begin
      write_q <= write_q + 2'(push);
      read_q <= read_q + 2'(pop);
      count_q <= count_next;
      ready_q <= count_next < 3'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      bitstring_q[write_q] <= push_bitstring;
      header_q[write_q] <= push_header;
      zero_q[write_q] <= push_bitstring == '0;
    end
  end

  // HEAD AND READ PORT
  assign push_ready = ready_q;
  assign head_valid = count_q != '0;
  assign head_zero = zero_q[read_q];
  assign head_row = header_q[read_q][HDR_SD_MSB:HDR_SET_LSB];
  assign head_slot = read_q;
  assign read_bitstring = bitstring_q[read_slot];
  assign read_header = header_q[read_slot];

endmodule
