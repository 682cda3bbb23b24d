// Spine register stages above one slice.
module bier_spine
  import bier_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      slice_rst_n,

  // grants
  input  logic [ENGINES-1:0]        arbiter_grant,
  output logic [ENGINES-1:0]        slice_grant,

  // copies from the engines
  input  logic [ENGINES-1:0]        slice_valid,
  input  logic [ENGINES-1:0]        slice_kind,
  input  logic [ENGINES*NBR_W-1:0]  slice_id,
  input  logic [ENGINES*HEADER-1:0] slice_header,
  input  logic [ENGINES*BITS-1:0]   slice_bitstring,
  output logic [ENGINES-1:0]        copy_valid,
  output logic [ENGINES-1:0]        copy_kind,
  output logic [ENGINES*NBR_W-1:0]  copy_id,
  output logic [ENGINES*HEADER-1:0] copy_header,
  output logic [ENGINES*BITS-1:0]   copy_bitstring,

  // table writes
  input  logic                      tw_valid_in,
  input  logic [ROW_W-1:0]          tw_row_in,
  input  logic [7:0]                tw_bit_in,
  input  logic [NBR_W-1:0]          tw_nbr_in,
  input  logic [TUN_W-1:0]          tw_tun_in,
  output logic                      tw_valid,
  output logic [ROW_W-1:0]          tw_row,
  output logic [7:0]                tw_bit,
  output logic [NBR_W-1:0]          tw_nbr,
  output logic [TUN_W-1:0]          tw_tun,

  // status
  input  logic [3:0]                clear_in,
  output logic [3:0]                stat_clear,
  input  logic [3:0]                stat_flags,
  output logic [3:0]                status
);

  // SLICE RESET
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // CONTROL STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_grant <= '0;
      copy_valid <= '0;
      tw_valid <= 1'b0;
      stat_clear <= '0;
      status <= '0;
    end else begin
      slice_grant <= arbiter_grant;
      copy_valid <= slice_valid;
      tw_valid <= tw_valid_in;
      stat_clear <= clear_in;
      status <= stat_flags;
    end
  end

  // DATA STAGES
  // Copy fields arrive zeroed when invalid, so these flops need no reset of their own.
  always_ff @(posedge clk) begin
    copy_kind <= slice_kind;
    copy_id <= slice_id;
    copy_header <= slice_header;
    copy_bitstring <= slice_bitstring;
    tw_row <= tw_row_in;
    tw_bit <= tw_bit_in;
    tw_nbr <= tw_nbr_in;
    tw_tun <= tw_tun_in;
  end

endmodule
