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
  output logic [8:0][3:0]   head_select,  // one-hot slot, a copy per 32 bits and one for the header
  output logic [BITS-1:0]   head_bitstring,
  input  logic [8:0][3:0]   read_select,  // one-hot slot, a copy per 32 bits and one for the header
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
  logic [8:0][DEPTH-1:0] head_select_q;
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
      head_select_q <= {9{DEPTH'(1)}};
    end else begin
      write_q <= write_q + 2'(push);
      read_q <= read_q + 2'(pop);
      count_q <= count_next;
      ready_q <= count_next < 3'(DEPTH);
      if (pop) begin
        for (int group = 0; group < 9; group++) begin
          head_select_q[group] <= {head_select_q[group][DEPTH-2:0], head_select_q[group][DEPTH-1]};
        end
      end
    end
  end

  // The entry under the write pointer takes the port's data in every cycle with room, whether
  // or not a descriptor is pushed, so that desc_valid reaches only the pointers and not the
  // enables of the entry flops. An entry counts only once the pointer has passed it.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      bitstring_q[write_q] <= push_bitstring;
      header_q[write_q] <= push_header;
      zero_q[write_q] <= push_bitstring == '0;
    end
  end

  // HEAD
  assign push_ready = ready_q;
  assign head_valid = count_q != '0;
  assign head_zero = zero_q[read_q];
  assign head_row = header_q[read_q][HDR_SD_MSB:HDR_SET_LSB];
  assign head_select = head_select_q;

  // The head's BitString is selected by the one-hot copies of the read pointer, a copy for each
  // group of 32 bits, so that the select needs no buffer tree.
  always_comb begin
    for (int b = 0; b < BITS; b++) begin
      head_bitstring[b] = 1'b0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        head_bitstring[b] = head_bitstring[b] | head_select_q[b / 32][slot] & bitstring_q[slot][b];
      end
    end
  end

  // READ PORT
  // The fetched slot is selected the same way.
  always_comb begin
    for (int b = 0; b < BITS; b++) begin
      read_bitstring[b] = 1'b0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        read_bitstring[b] = read_bitstring[b] | read_select[b / 32][slot] & bitstring_q[slot][b];
      end
    end
    read_header = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_header = read_header | {HEADER{read_select[8][slot]}} & header_q[slot];
    end
  end

endmodule
