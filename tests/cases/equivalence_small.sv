// Two scanned registers, a reference for the equivalence step's own test.
module equivalence_small (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] a,
  input  logic [1:0] b,
  output logic       y,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [0:0] scan_in,
  output logic [0:0] scan_out
);

  logic both_q;
  logic either_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      both_q   <= 1'b0;
      either_q <= 1'b0;
    end else begin
      both_q   <= a[0] & b[0];
      either_q <= a[1] | b[1];
    end
  end

  assign y        = both_q ^ either_q;
  assign scan_out = '0;

endmodule
