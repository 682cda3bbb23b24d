// Liveness register under the liveness pins, shared by all slices.
module bier_live_stage
  import bier_pkg::*;
(
  input  logic            clk,
  input  logic [BITS-1:0] live_up,
  output logic [BITS-1:0] live_q
);

  always_ff @(posedge clk) begin
    live_q <= live_up;
  end

endmodule
