// Wrapper of one 64x256 plane with the chip enable of the tunnel planes stuck at 1.
module bier_sram_64x256 #(
  parameter bit READ_POSITION = 1'b0
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [7:0]   write_position,
  input  logic         write_value,
  input  logic [7:0]   read_position,
  output logic [255:0] rdata,
  output logic         read_value
);

  // WRITE
  // The macro has no write mask, so a write puts back the row that the read before it left on
  // the outputs, with one position replaced. The merge and the position decoders sit in this
  // wrapper, which the floorplan keeps beside the macro's pins.
  logic [255:0] write_select;
  logic [255:0] wdata;

  assign write_select = 256'(1) << write_position;
  // Write data is held at 0 outside writes, so that read data does not toggle the write-data pins.
  assign wdata = {256{we}} & (rdata & ~write_select | {256{write_value}} & write_select);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (READ_POSITION ? ce : 1'b1),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // POSITION READ
  if (READ_POSITION) begin : g_read
    logic [255:0] read_select;

    assign read_select = 256'(1) << read_position;
    assign read_value = |(rdata & read_select);
  end else begin : g_no_read
    assign read_value = 1'b0;
  end

endmodule
