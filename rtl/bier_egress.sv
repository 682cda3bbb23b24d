// Egress stage of one stream with its adjacency and tunnel-header tables.
module bier_egress
  import bier_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               pin_rst_n,  // raw reset pin

  // crossbar stage
  input  logic [ALL_ENGINES-1:0]             adj_select,
  input  logic [ALL_ENGINES-1:0]             tun_select,
  input  logic [ALL_ENGINES-1:0][NBR_W-1:0]  entry_id,
  input  logic [ALL_ENGINES-1:0][HEADER-1:0] entry_header,
  input  logic [ALL_ENGINES-1:0][BITS-1:0]   entry_bitstring,

  // table writes
  input  logic                               adj_write,
  input  logic                               tun_write,
  input  logic [7:0]                         table_index,
  input  logic [ADJ_W-1:0]                   adj_data,
  input  logic [ENCAP-1:0]                   tun_data,

  // copy pins of this stream
  output logic                               copy_valid,
  output logic                               copy_kind,
  output logic [NBR_W-1:0]                   copy_id,
  output logic [HEADER-1:0]                  copy_header,
  output logic [BITS-1:0]                    copy_bitstring,
  output logic [ENCAP-1:0]                   copy_encap
);

  logic [ALL_ENGINES-1:0] select;
  logic [NBR_W-1:0]  pick_id;
  logic [HEADER-1:0] pick_header;
  logic [BITS-1:0]   pick_bitstring;
  logic [2:0]        adj_sd;
  logic [NBR_W-1:0]  adj_nbr;
  logic [2:0]        tun_sd;
  logic [TUN_W-1:0]  tun_id;
  logic              adj_read;
  logic              tun_read;

  logic              valid_q;
  logic              adj_used_q;
  logic              kind_q;
  logic [NBR_W-1:0]  id_q;
  logic [HEADER-1:0] header_q;
  logic [BITS-1:0]   bitstring_q;

  logic [7:0]        adj_addr;
  logic [6:0]        tun_addr;
  logic [ADJ_W-1:0]  adj_rdata;
  logic [ENCAP-1:0]  tun_rdata;
  logic              tun_enable;
  logic              adj_enable;

  // ENGINE SELECT
  // At most one engine is selected, so a plain AND-OR picks its entry.
  assign select = adj_select | tun_select;

  always_comb begin
    pick_id = '0;
    pick_header = '0;
    pick_bitstring = '0;
    for (int e = 0; e < ALL_ENGINES; e++) begin
      pick_id = pick_id | (entry_id[e] & {NBR_W{select[e]}});
      pick_header = pick_header | (entry_header[e] & {HEADER{select[e]}});
      pick_bitstring = pick_bitstring | (entry_bitstring[e] & {BITS{select[e]}});
    end
  end

  // TABLE ADDRESSES
  always_comb begin
    adj_sd = '0;
    adj_nbr = '0;
    tun_sd = '0;
    tun_id = '0;
    for (int e = 0; e < ALL_ENGINES; e++) begin
      adj_sd = adj_sd | (entry_header[e][HDR_SD_MSB:HDR_SD_LSB] & {3{adj_select[e]}});
      adj_nbr = adj_nbr | (entry_id[e] & {NBR_W{adj_select[e]}});
      tun_sd = tun_sd | (entry_header[e][HDR_SD_MSB:HDR_SD_LSB] & {3{tun_select[e]}});
      tun_id = tun_id | (entry_id[e][TUN_W-1:0] & {TUN_W{tun_select[e]}});
    end
  end

  assign adj_read = |adj_select;
  assign tun_read = |tun_select;

  // TABLES
  // A table write never meets a read because the arbiter leaves that stage-6 slot empty.
  assign adj_addr = adj_write ? table_index : {adj_sd, adj_nbr};
  assign tun_addr = tun_write ? table_index[6:0] : {tun_sd, tun_id};

  bier_sram_256x34 u_adj_table (
    .clk   (clk),
    .ce    (adj_read | adj_write),
    .we    (adj_write),
    .addr  (adj_addr),
    .wdata (adj_data),
    .rdata (adj_rdata)
  );

  bier_sram_128x64 u_tun_table (
    .clk   (clk),
    .ce    (tun_read | tun_write),
    .we    (tun_write),
    .addr  (tun_addr),
    .wdata (tun_data),
    .rdata (tun_rdata)
  );

  // EGRESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      adj_used_q <= 1'b0;
    end else begin
      valid_q <= adj_read | tun_read;
      adj_used_q <= adj_read;
    end
  end

  always_ff @(posedge clk) begin
    kind_q <= tun_read;
    id_q <= pick_id;
    header_q <= pick_header;
    bitstring_q <= pick_bitstring;
  end

  // PINS
  // The stage flops already read 0 without a copy, so the fields are gated by the reset pin alone.
  // The table outputs pass one AND-OR to the pins because the reset pin is folded into their selects.
  assign tun_enable = kind_q & pin_rst_n;
  assign adj_enable = adj_used_q & pin_rst_n;

  assign copy_valid = valid_q & pin_rst_n;
  assign copy_kind = kind_q & pin_rst_n;
  assign copy_id = id_q & {NBR_W{pin_rst_n}};
  assign copy_header = header_q & {HEADER{pin_rst_n}};
  assign copy_bitstring = bitstring_q & {BITS{pin_rst_n}};
  assign copy_encap = (tun_rdata & {ENCAP{tun_enable}}) | {{(ENCAP - ADJ_W){1'b0}}, adj_rdata & {ADJ_W{adj_enable}}};

endmodule
