// Reset synchronizers of both clocks and the core reset register.
module bier_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic apb_rst_n
);

  logic core_sync_n;

  // CORE CLOCK
  bier_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  // APB CLOCK
  bier_reset_sync u_apb_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

endmodule
