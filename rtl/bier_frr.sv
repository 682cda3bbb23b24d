// BIER fast-reroute replication unit with four slices and four egress streams.
module bier_frr
  import bier_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic [SLICES-1:0]         desc_valid,
  output logic [SLICES-1:0]         desc_ready,
  input  logic [SLICES*BITS-1:0]    desc_bitstring,
  input  logic [SLICES*HEADER-1:0]  desc_header,
  output logic [STREAMS-1:0]        copy_valid,
  output logic [STREAMS-1:0]        copy_kind,
  output logic [STREAMS*NBR_W-1:0]  copy_id,
  output logic [STREAMS*HEADER-1:0] copy_header,
  output logic [STREAMS*BITS-1:0]   copy_bitstring,
  output logic [STREAMS*ENCAP-1:0]  copy_encap,
  input  logic [BITS-1:0]           live_up,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [15:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,
  input  logic                      scan_en,
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS:0]      scan_in,  // bits 0-7 into the slices, bit 8 stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS:0]      scan_out
);

  localparam int TAG_W = $clog2(STREAMS);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  bier_reset u_reset (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // LIVENESS
  logic [BITS-1:0] live_q;

  bier_live_stage u_live (
    .clk     (clk),
    .live_up (live_up),
    .live_q  (live_q)
  );

  // REGISTERS AND APB
  logic        reg_access;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic [SLICES*4-1:0] status;
  logic [SLICES*4-1:0] clear;
  logic [SLICES-1:0]   tw_valid;
  logic [ROW_W-1:0]    tw_row;
  logic [7:0]          tw_bit;
  logic [NBR_W-1:0]    tw_nbr;
  logic [TUN_W-1:0]    tw_tun;
  logic                adj_token;
  logic                tun_token;
  logic [7:0]          table_index;
  logic [ADJ_W-1:0]    adj_data;
  logic [ENCAP-1:0]    tun_data;

  bier_apb_bridge u_apb (
    .pclk       (pclk),
    .apb_rst_n  (apb_rst_n),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  bier_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .access      (reg_access),
    .write       (reg_write),
    .addr        (reg_addr),
    .wdata       (reg_wdata),
    .rdata       (reg_rdata),
    .error       (reg_error),
    .status      (status),
    .stat_clear  (clear),
    .tw_valid    (tw_valid),
    .tw_row      (tw_row),
    .tw_bit      (tw_bit),
    .tw_nbr      (tw_nbr),
    .tw_tun      (tw_tun),
    .adj_token   (adj_token),
    .tun_token   (tun_token),
    .table_index (table_index),
    .adj_data    (adj_data),
    .tun_data    (tun_data)
  );

  // SLICES
  logic [ALL_ENGINES-1:0]             slice_req;
  logic [ALL_ENGINES-1:0]             arbiter_grant;
  logic [ALL_ENGINES-1:0][TAG_W-1:0]  arbiter_tag;
  logic [ALL_ENGINES-1:0]             slice_grant;

  logic [ALL_ENGINES-1:0]             stage4_valid;
  logic [ALL_ENGINES-1:0]             stage4_kind;
  logic [ALL_ENGINES-1:0][NBR_W-1:0]  stage4_id;
  logic [ALL_ENGINES-1:0][HEADER-1:0] stage4_header;
  logic [ALL_ENGINES-1:0][BITS-1:0]   stage4_bitstring;

  // Scan links between the slices: chain i enters the west slice (slice 0) at
  // scan_in[i], leaves each slice for the next one east, and leaves slice 3
  // for the top's own flops, which are stitched in after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES:0][SCAN_CHAINS-1:0]   slice_scan;
  /* verilator lint_on UNUSEDSIGNAL */
  assign slice_scan[0] = scan_in[SCAN_CHAINS-1:0];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int FIRST = s * ENGINES;

    logic                      skid_ready;
    logic                      skid_valid;
    logic [BITS+HEADER-1:0]    skid_data;
    logic                      slice_ready;

    logic [ENGINES-1:0]        copy_valid_3;
    logic [ENGINES-1:0]        copy_kind_3;
    logic [ENGINES*NBR_W-1:0]  copy_id_3;
    logic [ENGINES*HEADER-1:0] copy_header_3;
    logic [ENGINES*BITS-1:0]   copy_bitstring_3;
    logic [ENGINES*NBR_W-1:0]  copy_id_4;
    logic [ENGINES*HEADER-1:0] copy_header_4;
    logic [ENGINES*BITS-1:0]   copy_bitstring_4;

    logic                      slice_tw_valid;
    logic [ROW_W-1:0]          slice_tw_row;
    logic [7:0]                slice_tw_bit;
    logic [NBR_W-1:0]          slice_tw_nbr;
    logic [TUN_W-1:0]          slice_tw_tun;
    logic [3:0]                slice_clear;
    logic [3:0]                slice_flags;

    // descriptor input
    bier_desc_skid u_skid (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (desc_valid[s]),
      .in_ready  (skid_ready),
      .in_data   ({desc_header[s*HEADER +: HEADER], desc_bitstring[s*BITS +: BITS]}),
      .out_valid (skid_valid),
      .out_ready (slice_ready),
      .out_data  (skid_data)
    );

    assign desc_ready[s] = skid_ready & rst_n;

    // spine stages
    bier_spine u_spine (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .slice_rst_n     (slice_rst_n[s]),
      .arbiter_grant   (arbiter_grant[FIRST +: ENGINES]),
      .slice_grant     (slice_grant[FIRST +: ENGINES]),
      .slice_valid     (copy_valid_3),
      .slice_kind      (copy_kind_3),
      .slice_id        (copy_id_3),
      .slice_header    (copy_header_3),
      .slice_bitstring (copy_bitstring_3),
      .copy_valid      (stage4_valid[FIRST +: ENGINES]),
      .copy_kind       (stage4_kind[FIRST +: ENGINES]),
      .copy_id         (copy_id_4),
      .copy_header     (copy_header_4),
      .copy_bitstring  (copy_bitstring_4),
      .tw_valid_in     (tw_valid[s]),
      .tw_row_in       (tw_row),
      .tw_bit_in       (tw_bit),
      .tw_nbr_in       (tw_nbr),
      .tw_tun_in       (tw_tun),
      .tw_valid        (slice_tw_valid),
      .tw_row          (slice_tw_row),
      .tw_bit          (slice_tw_bit),
      .tw_nbr          (slice_tw_nbr),
      .tw_tun          (slice_tw_tun),
      .clear_in        (clear[s*4 +: 4]),
      .stat_clear      (slice_clear),
      .stat_flags      (slice_flags),
      .status          (status[s*4 +: 4])
    );

    for (genvar l = 0; l < ENGINES; l++) begin : g_engine
      assign stage4_id[FIRST + l] = copy_id_4[l*NBR_W +: NBR_W];
      assign stage4_header[FIRST + l] = copy_header_4[l*HEADER +: HEADER];
      assign stage4_bitstring[FIRST + l] = copy_bitstring_4[l*BITS +: BITS];
    end

    // partition
    /* verilator lint_off PINCONNECTEMPTY */
    bier_slice u_slice (
      .clk            (clk),
      .rst_n          (slice_rst_n[s]),
      .desc_valid     (skid_valid),
      .desc_ready     (slice_ready),
      .desc_bitstring (skid_data[BITS-1:0]),
      .desc_header    (skid_data[BITS +: HEADER]),
      .live_up        (live_q),
      .copy_valid     (copy_valid_3),
      .copy_kind      (copy_kind_3),
      .copy_id        (copy_id_3),
      .copy_header    (copy_header_3),
      .copy_bitstring (copy_bitstring_3),
      .copy_req       (slice_req[FIRST +: ENGINES]),
      .copy_grant     (slice_grant[FIRST +: ENGINES]),
      .tw_valid       (slice_tw_valid),
      .tw_row         (slice_tw_row),
      .tw_bit         (slice_tw_bit),
      .tw_nbr         (slice_tw_nbr),
      .tw_tun         (slice_tw_tun),
      .stat_flags     (slice_flags),
      .stat_clear     (slice_clear),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (slice_scan[s]),
      .scan_out       (slice_scan[s+1])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // ARBITER
  bier_arbiter u_arbiter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .slice_req (slice_req),
    .block     (adj_token | tun_token),
    .grant     (arbiter_grant),
    .tag       (arbiter_tag)
  );

  // CROSSBAR
  logic [ALL_ENGINES-1:0][NBR_W-1:0]   stage5_id;
  logic [ALL_ENGINES-1:0][HEADER-1:0]  stage5_header;
  logic [ALL_ENGINES-1:0][BITS-1:0]    stage5_bitstring;
  logic [STREAMS-1:0][ALL_ENGINES-1:0] stage5_adj_select;
  logic [STREAMS-1:0][ALL_ENGINES-1:0] stage5_tun_select;
  logic                               adj_write;
  logic                               tun_write;

  bier_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grant_tag         (arbiter_tag),
    .stage4_valid      (stage4_valid),
    .stage4_kind       (stage4_kind),
    .stage4_id         (stage4_id),
    .stage4_header     (stage4_header),
    .stage4_bitstring  (stage4_bitstring),
    .stage5_id         (stage5_id),
    .stage5_header     (stage5_header),
    .stage5_bitstring  (stage5_bitstring),
    .stage5_adj_select (stage5_adj_select),
    .stage5_tun_select (stage5_tun_select),
    .adj_token         (adj_token),
    .tun_token         (tun_token),
    .adj_write         (adj_write),
    .tun_write         (tun_write)
  );

  // EGRESS STREAMS
  for (genvar i = 0; i < STREAMS; i++) begin : g_stream
    bier_egress u_egress (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .pin_rst_n       (rst_n),
      .adj_select      (stage5_adj_select[i]),
      .tun_select      (stage5_tun_select[i]),
      .entry_id        (stage5_id),
      .entry_header    (stage5_header),
      .entry_bitstring (stage5_bitstring),
      .adj_write       (adj_write),
      .tun_write       (tun_write),
      .table_index     (table_index),
      .adj_data        (adj_data),
      .tun_data        (tun_data),
      .copy_valid      (copy_valid[i]),
      .copy_kind       (copy_kind[i]),
      .copy_id         (copy_id[i*NBR_W +: NBR_W]),
      .copy_header     (copy_header[i*HEADER +: HEADER]),
      .copy_bitstring  (copy_bitstring[i*BITS +: BITS]),
      .copy_encap      (copy_encap[i*ENCAP +: ENCAP])
    );
  end

  // SCAN
  assign scan_out = '0;

endmodule
