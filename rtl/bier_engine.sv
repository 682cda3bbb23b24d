// Replication engine: primary and backup loops over the bits of one packet at a time.
module bier_engine
  import bier_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 load,
  input  logic [BITS-1:0]                      load_bitstring,
  input  logic [HEADER-1:0]                    load_header,
  input  logic [NBR_W+TUN_W-1:0][BITS-1:0]     load_planes,
  input  logic [BITS-1:0]                      live,
  input  logic                                 grant,
  output logic                                 finish,
  output logic                                 drop,
  output logic                                 copy_valid,
  output logic                                 copy_kind,
  output logic [NBR_W-1:0]                     copy_id,
  output logic [HEADER-1:0]                    copy_header,
  output logic [BITS-1:0]                      copy_bitstring
);

  localparam int GROUP = 32;
  localparam int GROUPS = BITS / GROUP;
  localparam int SELECTS = GROUPS + 1;

  // BANKS
  // Two packets are held: the active one and the next. Each bank keeps its own bits and rows
  // and searches and compares them itself, so the active bank is chosen only on the results.
  // The bank select is copied once per group of 32 bits and once for the control terms.
  logic [1:0][BITS-1:0]              remaining_q;
  logic [1:0][BITS-1:0]              backup_q;
  logic [1:0][BITS-1:0][NBR_W-1:0]   nbr_q;
  logic [1:0][BITS-1:0][TUN_W-1:0]   tun_q;
  logic [1:0][HEADER-1:0]            header_q;
  logic                              fill_q;
  (* keep *) logic [SELECTS-1:0]     active_q;

  // SEARCH AND COMPARE PER BANK
  localparam logic [2**TUN_W-1:0] TUNNEL_USED = {{(2**TUN_W-1){1'b1}}, 1'b0};

  logic [1:0][31:0]            bank_live;
  logic [1:0]                  bank_primary;
  logic [1:0][NBR_W-1:0]       bank_neighbor;
  logic [1:0]                  bank_neighbor_up;
  logic [1:0][NBR_W-1:0]       bank_neighbor_one;
  logic [1:0][NBR_W-1:0]       bank_neighbor_zero;
  logic [1:0][BITS-1:0]        bank_same_neighbor;
  logic [1:0]                  bank_backup;
  logic [1:0][TUN_W-1:0]       bank_tunnel;
  logic [1:0]                  bank_tunnel_used;
  logic [1:0][TUN_W-1:0]       bank_tunnel_one;
  logic [1:0][TUN_W-1:0]       bank_tunnel_zero;
  logic [1:0][BITS-1:0]        bank_same_tunnel;

  for (genvar j = 0; j < 2; j++) begin : g_bank
    assign bank_live[j] = live[header_q[j][HDR_SD_MSB:HDR_SD_LSB] * 32 +: 32];

    bier_lowest_id #(
      .BITS (BITS),
      .ID_W (NBR_W)
    ) u_primary (
      .ids          (nbr_q[j]),
      .bits         (remaining_q[j]),
      .table_bits   (bank_live[j]),
      .found        (bank_primary[j]),
      .id           (bank_neighbor[j]),
      .id_table_bit (bank_neighbor_up[j]),
      .has_one      (bank_neighbor_one[j]),
      .has_zero     (bank_neighbor_zero[j])
    );

    bier_lowest_id #(
      .BITS (BITS),
      .ID_W (TUN_W)
    ) u_backup (
      .ids          (tun_q[j]),
      .bits         (backup_q[j]),
      .table_bits   (TUNNEL_USED),
      .found        (bank_backup[j]),
      .id           (bank_tunnel[j]),
      .id_table_bit (bank_tunnel_used[j]),
      .has_one      (bank_tunnel_one[j]),
      .has_zero     (bank_tunnel_zero[j])
    );

    always_comb begin
      for (int b = 0; b < BITS; b++) begin
        bank_same_neighbor[j][b] = nbr_q[j][b] == bank_neighbor[j];
        bank_same_tunnel[j][b] = tun_q[j][b] == bank_tunnel[j];
      end
    end
  end

  // ACTIVE BANK
  // The nets primary, neighbor, header and valid are kept, so that a later change of the
  // copy-valid term finds them in the netlist.
  logic                         select;
  (* keep *) logic              primary;
  (* keep *) logic [NBR_W-1:0]  neighbor;
  logic                         neighbor_up;
  logic [NBR_W-1:0]             neighbor_one;
  logic [NBR_W-1:0]             neighbor_zero;
  logic                         backup;
  logic [TUN_W-1:0]             tunnel;
  logic                         tunnel_used;
  logic [TUN_W-1:0]             tunnel_one;
  logic [TUN_W-1:0]             tunnel_zero;
  (* keep *) logic [HEADER-1:0] header;

  assign select = active_q[GROUPS];
  assign primary = bank_primary[select];
  assign neighbor = bank_neighbor[select];
  assign neighbor_up = bank_neighbor_up[select];
  assign neighbor_one = bank_neighbor_one[select];
  assign neighbor_zero = bank_neighbor_zero[select];
  assign backup = bank_backup[select];
  assign tunnel = bank_tunnel[select];
  assign tunnel_used = bank_tunnel_used[select];
  assign tunnel_one = bank_tunnel_one[select];
  assign tunnel_zero = bank_tunnel_zero[select];
  assign header = header_q[select];

  // STEP
  // A step without a copy (backup move, tunnel-0 drop) advances at once. A copy advances only
  // on a grant.
  logic            emits;
  logic            advance;
  (* keep *) logic valid;
  logic            other_neighbor;
  logic            other_tunnel;

  assign emits = primary ? neighbor_up : tunnel_used;
  assign advance = grant | ~emits;
  assign valid = rst_n & grant & emits;

  // A bit bound elsewhere differs from the chosen ID in some ID bit, so this test needs no
  // compare over all 256 positions and the last step is known soon after the search.
  assign other_neighbor = |(neighbor & neighbor_zero | ~neighbor & neighbor_one);
  assign other_tunnel = |(tunnel & tunnel_zero | ~tunnel & tunnel_one);

  assign finish = primary ? grant & neighbor_up & ~backup & ~other_neighbor
                          : backup & advance & ~other_tunnel;
  assign drop = ~primary & backup & ~tunnel_used;

  // NEXT BITS
  logic [1:0][BITS-1:0] clear_primary;
  logic [1:0][BITS-1:0] clear_backup;
  logic [1:0][BITS-1:0] move_backup;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int b = 0; b < BITS; b++) begin
        clear_primary[j][b] = (active_q[b / GROUP] == j[0]) & advance & bank_same_neighbor[j][b];
        clear_backup[j][b] = (active_q[b / GROUP] == j[0]) & ~primary & advance & bank_same_tunnel[j][b];
        move_backup[j][b] = (active_q[b / GROUP] == j[0]) & primary & ~neighbor_up & bank_same_neighbor[j][b];
      end
    end
  end

  // A bank is loaded only when its packet has finished, so its backup bits are already 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= '0;
      backup_q <= '0;
      fill_q <= 1'b0;
      active_q <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (load && fill_q == j[0]) begin
          remaining_q[j] <= load_bitstring;
        end else begin
          remaining_q[j] <= remaining_q[j] & ~clear_primary[j];
        end
        backup_q[j] <= backup_q[j] & ~clear_backup[j] | remaining_q[j] & move_backup[j];
      end
      fill_q <= fill_q ^ load;
      active_q <= active_q ^ {SELECTS{finish}};
    end
  end

  // ROW AND HEADER LOAD
  logic [BITS-1:0][NBR_W-1:0] load_nbr;
  logic [BITS-1:0][TUN_W-1:0] load_tun;

  for (genvar b = 0; b < BITS; b++) begin : g_load_bit
    for (genvar k = 0; k < NBR_W; k++) begin : g_nbr
      assign load_nbr[b][k] = load_planes[k][b];
    end
    for (genvar k = 0; k < TUN_W; k++) begin : g_tun
      assign load_tun[b][k] = load_planes[NBR_W + k][b];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (load && fill_q == j[0]) begin
        nbr_q[j] <= load_nbr;
        tun_q[j] <= load_tun;
        header_q[j] <= load_header;
      end
    end
  end

  // COPY MASK
  // The mask is a sum of terms whose early parts (bank, phase, bit) are formed first, so that
  // only the compares arrive late.
  logic [1:0][BITS-1:0] primary_bits;
  logic [1:0][BITS-1:0] backup_bits;
  logic [BITS-1:0]      take;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int b = 0; b < BITS; b++) begin
        primary_bits[j][b] = (active_q[b / GROUP] == j[0]) & primary & remaining_q[j][b];
        backup_bits[j][b] = (active_q[b / GROUP] == j[0]) & ~primary & backup_q[j][b];
      end
    end
    take = primary_bits[0] & bank_same_neighbor[0]
         | primary_bits[1] & bank_same_neighbor[1]
         | backup_bits[0] & bank_same_tunnel[0]
         | backup_bits[1] & bank_same_tunnel[1];
  end

  // COPY REGISTER
  // Every field is 0 unless the copy is valid. The reset clears the fields through valid.
  always_ff @(posedge clk) begin
    copy_valid <= valid;
    copy_kind <= valid & ~primary;
    copy_id <= {NBR_W{valid}} & (primary ? neighbor : {1'b0, tunnel});
    copy_header <= {HEADER{valid}} & header;
    copy_bitstring <= {BITS{valid}} & take;
  end

endmodule
