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
  logic [8:0][3:0]   head_select;
  logic [BITS-1:0]   head_bitstring;
  logic [8:0][3:0]   load_select_q;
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
    .head_select    (head_select),
    .head_bitstring (head_bitstring),
    .read_select    (load_select_q),
    .read_bitstring (load_bitstring),
    .read_header    (load_header)
  );

  // TABLE WRITE
  logic                        tw_read;
  logic                        tw_write;
  logic [ROW_W-1:0]            tw_address;
  logic [PLANES-1:0][BITS-1:0] plane_rdata;
  logic [7:0]                  tw_position;
  logic [PLANES-1:0]           tw_value;

  bier_table_write u_table_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .tw_valid     (tw_valid),
    .tw_row       (tw_row),
    .tw_bit       (tw_bit),
    .tw_nbr       (tw_nbr),
    .tw_tun       (tw_tun),
    .read         (tw_read),
    .write        (tw_write),
    .row          (tw_address),
    .position     (tw_position),
    .value        (tw_value)
  );

  // ENGINE CHOICE
  // An engine's count of packets takes its finishes one cycle late, from the engine's finish
  // register, and the true count subtracts that register again. The finish term thus ends at
  // flops inside the engine.
  logic [ENGINES-1:0][1:0] occupancy_q;
  logic [ENGINES-1:0]      finished;
  logic [ENGINES-1:0][1:0] occupancy;
  logic [ENGINES-1:0]      target;
  logic                    fetch;

  always_comb begin
    logic [1:0] fewest;
    fewest = 2'd2;
    target = '0;
    for (int e = 0; e < ENGINES; e++) begin
      occupancy[e] = occupancy_q[e] - 2'(finished[e]);
      if (occupancy[e] < fewest) begin
        fewest = occupancy[e];
        target = '0;
        target[e] = 1'b1;
      end
    end
  end

  assign fetch = head_valid & ~head_zero & ~tw_read & ~tw_write & |target;
  assign pop = fetch | head_valid & head_zero;

  // ROW PLANES
  // Planes 0 to 4 hold the neighbor ID bits of each bit position, planes 5 to 8 its tunnel ID
  // bits. A fetch and both halves of a table write use all nine planes together. The head's row
  // is read whenever the queue holds a descriptor, so that the enable does not wait for the
  // engine choice. The reset blocks every access, so that no row is written from the state
  // found at power-up.
  logic             sram_ce;
  logic             sram_we;
  logic [ROW_W-1:0] sram_addr;

  assign sram_ce = rst_n & (head_valid | tw_read | tw_write);
  assign sram_we = tw_write;
  assign sram_addr = tw_read | tw_write ? tw_address : head_row;

  // FIRST NEIGHBOR OF A LOAD
  // A loaded packet starts from the neighbor ID of its lowest bit. The bit's position is found at
  // the queue head and registered every cycle, so that in the cycle after a fetch it belongs to
  // the fetched packet. Each neighbor plane's wrapper then reads its ID bit at that position.
  logic [BITS-1:0][7:0] bit_positions;
  logic [7:0]           head_lowest;
  logic [7:0]           load_lowest_q;
  logic [NBR_W-1:0]     load_neighbor;

  for (genvar b = 0; b < BITS; b++) begin : g_position
    assign bit_positions[b] = 8'(b);
  end

  bier_lowest_id #(
    .BITS (BITS),
    .ID_W (8)
  ) u_lowest_bit (
    .ids   (bit_positions),
    .bits  (head_bitstring),
    .found (),
    .id    (head_lowest)
  );

  always_ff @(posedge clk) begin
    load_lowest_q <= head_lowest;
  end

  for (genvar k = 0; k < PLANES; k++) begin : g_plane
    logic read_value;

    bier_sram_64x256 #(
      .READ_POSITION (k < NBR_W)
    ) u_sram (
      .clk            (clk),
      .ce             (sram_ce),
      .we             (sram_we),
      .addr           (sram_addr),
      .write_position (tw_position),
      .write_value    (tw_value[k]),
      .read_position  (load_lowest_q),
      .rdata          (plane_rdata[k]),
      .read_value     (read_value)
    );

    if (k < NBR_W) begin : g_first
      assign load_neighbor[k] = read_value;
    end
  end

  // LOAD, OCCUPANCY AND REQUEST
  logic [ENGINES-1:0] load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= '0;
      occupancy_q <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        load_q[e] <= fetch & target[e];
        occupancy_q[e] <= occupancy[e] + 2'(fetch & target[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      load_select_q <= head_select;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_request
    assign copy_req[e] = occupancy[e] != '0;
  end

  // ENGINES
  // A gate stays open while its engine's count of packets is not 0, and in reset, so that the
  // synchronous reset reaches every register behind it. The count register takes a finish one
  // cycle late, so the gate stays open for the cycle after a packet's last step, in which the
  // copy register and the finish register return to 0. The enable comes from registers outside
  // the gate, since the gate is clocked early in the tree. The reset term comes from a flop to
  // keep the reset tree off the gate enables, so the gates open from the second reset edge.
  logic               gate_reset_q;
  logic [ENGINES-1:0] drop;

  always_ff @(posedge clk) begin
    gate_reset_q <= ~rst_n;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic engine_clk;
    logic engine_enable;

    assign engine_enable = occupancy_q[e] != '0 | gate_reset_q;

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
      .load_neighbor  (load_neighbor),
      .live_up        (live_up),
      .grant          (copy_grant[e]),
      .finished       (finished[e]),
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
