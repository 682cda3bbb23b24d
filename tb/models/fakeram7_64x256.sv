// Behavioural model of the 64x256 single-port SRAM macro for simulation.

// The testbench raises unit_idle before each clk edge at which its vectors show the unit idle.
package fakeram7_64x256_bench;
  bit unit_idle = 1'b0;
endpackage

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0] addr_in,
  input             we_in,
  input      [255:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [255:0] mem [0:63];

  // read before write; the output holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // WRITE DATA OUTSIDE WRITES
  // wd_in must hold one value at every edge at which we_in is low. The value is taken at the eighth
  // edge in a row with we_in low, and compared from then on. Every vector file asserts rst_n from
  // time 0 for 64 cycles, and the reset holds we_in low from the fourth edge, so from a random start
  // the value is taken only after the reset has acted.
  localparam int SETTLE_EDGES = 8;

  int         low_edges = 0;
  reg [255:0] held_data;
  bit         data_reported = 1'b0;

  always @(posedge clk) begin
    if (we_in === 1'b0) begin
      if (low_edges < SETTLE_EDGES) begin
        low_edges = low_edges + 1;
        held_data = wd_in;
      end else if (wd_in !== held_data && !data_reported) begin
        data_reported = 1'b1;
        $error("write data changed while the write enable is low: wd_in %h, held %h", wd_in, held_data);
      end
    end else if (low_edges < SETTLE_EDGES) begin
      low_edges = 0;
    end
  end

  // CHIP ENABLE WHILE IDLE
  bit enable_reported = 1'b0;

  always @(posedge clk) begin
    if (fakeram7_64x256_bench::unit_idle && ce_in !== 1'b0 && !enable_reported) begin
      enable_reported = 1'b1;
      $error("chip enable is %b at an edge at which the unit is idle", ce_in);
    end
  end

endmodule
