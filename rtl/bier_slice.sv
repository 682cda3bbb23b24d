// Slice: descriptor queue, forwarding-table planes and the replication engines of one pipeline.
module bier_slice
  import bier_pkg::BITS, bier_pkg::HEADER, bier_pkg::NBR_W, bier_pkg::TUN_W, bier_pkg::ROW_W,
         bier_pkg::SCAN_CHAINS;
#(
  parameter int ENGINES = bier_pkg::ENGINES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [BITS-1:0]           desc_bitstring,
  input  logic [HEADER-1:0]         desc_header,
  input  logic [BITS-1:0]           live_up,
  output logic [ENGINES-1:0]        copy_valid,
  output logic [ENGINES-1:0]        copy_kind,
  output logic [NBR_W*ENGINES-1:0]  copy_id,
  output logic [HEADER*ENGINES-1:0] copy_header,
  output logic [BITS*ENGINES-1:0]   copy_bitstring,
  output logic [ENGINES-1:0]        copy_req,
  input  logic [ENGINES-1:0]        copy_grant,
  input  logic                      tw_valid,
  input  logic [ROW_W-1:0]          tw_row,
  input  logic [7:0]                tw_bit,
  input  logic [NBR_W-1:0]          tw_nbr,
  input  logic [TUN_W-1:0]          tw_tun,
  output logic [3:0]                stat_flags,
  input  logic [3:0]                stat_clear,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int PLANES = NBR_W + TUN_W;

  // DESCRIPTOR QUEUE
  logic              pop;
  logic              head_valid;
  logic              head_zero;
  logic [ROW_W-1:0]  head_row;
  logic [1:0]        head_slot;
  logic [1:0]        load_slot_q;
  logic [BITS-1:0]   load_bitstring;
  logic [HEADER-1:0] load_header;

  bier_slice_fifo u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .push_valid     (desc_valid),
    .push_ready     (desc_ready),
    .push_bitstring (desc_bitstring),
    .push_header    (desc_header),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_zero      (head_zero),
    .head_row       (head_row),
    .head_slot      (head_slot),
    .read_slot      (load_slot_q),
    .read_bitstring (load_bitstring),
    .read_header    (load_header)
  );

  // TABLE WRITE
  logic                        tw_read;
  logic                        tw_write;
  logic [ROW_W-1:0]            tw_address;
  logic [PLANES-1:0][BITS-1:0] plane_rdata;
  logic [PLANES-1:0][BITS-1:0] plane_wdata;

  bier_table_write u_table_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .tw_valid     (tw_valid),
    .tw_row       (tw_row),
    .tw_bit       (tw_bit),
    .tw_nbr       (tw_nbr),
    .tw_tun       (tw_tun),
    .read_planes  (plane_rdata),
    .read         (tw_read),
    .write        (tw_write),
    .row          (tw_address),
    .write_planes (plane_wdata)
  );

  // ENGINE CHOICE
  logic [ENGINES-1:0][1:0] occupancy_q;
  logic [ENGINES-1:0]      target;
  logic                    fetch;

  always_comb begin
    logic [1:0] fewest;
    fewest = 2'd2;
    target = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (occupancy_q[e] < fewest) begin
        fewest = occupancy_q[e];
        target = '0;
        target[e] = 1'b1;
      end
    end
  end

  assign fetch = head_valid & ~head_zero & ~tw_read & ~tw_write & |target;
  assign pop = fetch | head_valid & head_zero;

  // ROW PLANES
  // Planes 0 to 4 hold the neighbor ID bits of each bit position, planes 5 to 8 its tunnel ID
  // bits. A fetch and both halves of a table write use all nine planes together. The reset
  // blocks every access, so that no row is written from the state found at power-up.
  logic             sram_ce;
  logic             sram_we;
  logic [ROW_W-1:0] sram_addr;

  assign sram_ce = rst_n & (fetch | tw_read | tw_write);
  assign sram_we = tw_write;
  assign sram_addr = tw_read | tw_write ? tw_address : head_row;

  for (genvar k = 0; k < PLANES; k++) begin : g_plane
    bier_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (plane_wdata[k]),
      .rdata (plane_rdata[k])
    );
  end

  // LOAD, OCCUPANCY AND REQUEST
  logic [ENGINES-1:0] load_q;
  logic [ENGINES-1:0] finish;
  logic [ENGINES-1:0] request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= '0;
      occupancy_q <= '0;
      request_q <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic [1:0] occupancy_next;
        occupancy_next = occupancy_q[e] + 2'(fetch & target[e]) - 2'(finish[e]);
        load_q[e] <= fetch & target[e];
        occupancy_q[e] <= occupancy_next;
        request_q[e] <= occupancy_next != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      load_slot_q <= head_slot;
    end
  end

  assign copy_req = request_q;

  // LIVENESS STAGE 2
  logic [BITS-1:0] live_q;

  always_ff @(posedge clk) begin
    live_q <= live_up;
  end

  // ENGINES
  // A gate stays open while its engine holds a packet or a copy, and in reset, so that the
  // synchronous reset reaches every register behind it. The reset term comes from a flop to
  // keep the reset tree off the gate enables, so the gates open from the second reset edge.
  logic               gate_reset_q;
  logic [ENGINES-1:0] drop;

  always_ff @(posedge clk) begin
    gate_reset_q <= ~rst_n;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic engine_clk;
    logic engine_enable;

    assign engine_enable = occupancy_q[e] != '0 | copy_valid[e] | gate_reset_q;

    bier_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (engine_enable),
      .test_enable (scan_en),
      .gated_clk   (engine_clk)
    );

    bier_engine u_engine (
      .clk            (engine_clk),
      .rst_n          (rst_n),
      .load           (load_q[e]),
      .load_bitstring (load_bitstring),
      .load_header    (load_header),
      .load_planes    (plane_rdata),
      .live           (live_q),
      .grant          (copy_grant[e]),
      .finish         (finish[e]),
      .drop           (drop[e]),
      .copy_valid     (copy_valid[e]),
      .copy_kind      (copy_kind[e]),
      .copy_id        (copy_id[e*NBR_W +: NBR_W]),
      .copy_header    (copy_header[e*HEADER +: HEADER]),
      .copy_bitstring (copy_bitstring[e*BITS +: BITS])
    );
  end

  // STATUS
  // A drop at the same edge as a clear wins.
  logic drop_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen_q <= 1'b0;
    end else if (|drop) begin
      drop_seen_q <= 1'b1;
    end else if (stat_clear[0]) begin
      drop_seen_q <= 1'b0;
    end
  end

  assign stat_flags = {3'b000, drop_seen_q};

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
