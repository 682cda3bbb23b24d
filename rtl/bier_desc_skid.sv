// Two-entry descriptor skid buffer in front of one slice.
module bier_desc_skid
  import bier_pkg::*;
#(
  parameter int WIDTH = BITS + HEADER
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             tail_valid;
  logic             ready_q;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;

  logic push;
  logic pop;
  logic load_head;
  logic load_tail;
  logic head_valid_next;
  logic tail_valid_next;

  // HANDSHAKES
  // A descriptor taken while the pin already holds desc_ready low is cleared by the reset that follows
  // within two edges, so the raw pin stays out of the register logic.
  assign push = in_valid & ready_q;
  assign pop = head_valid & out_ready;

  // Empty entries take the pin data on every edge, so desc_valid never reaches the wide load enables.
  assign load_head = ~head_valid | pop;
  assign load_tail = ~tail_valid;

  assign head_valid_next = tail_valid | push | (head_valid & ~pop);
  assign tail_valid_next = tail_valid ? ~pop : (push & head_valid & ~pop);

  // CONTROL
  // ready_q stays low through reset so that the released pin opens no transfer before the buffer runs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_q <= ~tail_valid_next;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (load_head) begin
      head <= tail_valid ? tail : in_data;
    end
    if (load_tail) begin
      tail <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head;

endmodule
