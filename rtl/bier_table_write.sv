// Table write: read-modify-write of one bit position across all nine row planes.
module bier_table_write
  import bier_pkg::*;
#(
  parameter int PLANES = NBR_W + TUN_W
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        tw_valid,
  input  logic [ROW_W-1:0]            tw_row,
  input  logic [7:0]                  tw_bit,
  input  logic [NBR_W-1:0]            tw_nbr,
  input  logic [TUN_W-1:0]            tw_tun,
  output logic                        read,
  output logic                        write,
  output logic [ROW_W-1:0]            row,
  output logic [7:0]                  position,
  output logic [PLANES-1:0]           value
);

  // REQUEST
  logic              read_q;
  logic              write_q;
  logic [ROW_W-1:0]  row_q;
  logic [7:0]        position_q;
  logic [PLANES-1:0] value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= tw_valid;
      write_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tw_valid) begin
      row_q <= tw_row;
      position_q <= tw_bit;
      value_q <= {tw_tun, tw_nbr};
    end
  end

  // The planes are read on the edge after the request and written back on the next one,
  // so the SRAM outputs still hold the row while each plane's wrapper merges the new value.
  assign read = read_q;
  assign write = write_q;
  assign row = row_q;
  assign position = position_q;
  assign value = value_q;

endmodule
