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
  input  logic [NBR_W-1:0]                     load_neighbor,
  input  logic [BITS-1:0]                      live_up,
  input  logic                                 grant,
  output logic                                 finished,
  output logic                                 drop,
  output logic                                 copy_valid,
  output logic                                 copy_kind,
  output logic [NBR_W-1:0]                     copy_id,
  output logic [HEADER-1:0]                    copy_header,
  output logic [BITS-1:0]                      copy_bitstring
);

  localparam int GROUP = 16;
  localparam int GROUPS = BITS / GROUP;
  localparam int SELECTS = GROUPS + 1;

  // LIVENESS STAGE 2
  // Each engine keeps its own copy of the slice's liveness stage. The clock gate is open from
  // the cycle in which a packet is loaded, so the copy is current from the packet's first step.
  logic [BITS-1:0] live_q;

  always_ff @(posedge clk) begin
    live_q <= live_up;
  end

  // BANKS
  // Two packets are held: the active one and the next. Each bank keeps its own bits and rows,
  // and the ID of its lowest remaining primary bit and lowest backup bit in registers, a copy
  // per group of 16 bits and one for the control terms. A step therefore compares against
  // registers and searches only for the ID of the following step.
  logic [1:0][BITS-1:0]              remaining_q;
  logic [1:0][BITS-1:0]              backup_q;
  logic [1:0][BITS-1:0][NBR_W-1:0]   nbr_q;
  logic [1:0][BITS-1:0][TUN_W-1:0]   tun_q;
  logic [1:0][HEADER-1:0]            header_q;
  (* keep *) logic [1:0][SELECTS-1:0] primary_q;
  logic [1:0]                        backup_found_q;
  (* keep *) logic [1:0][SELECTS-1:0][NBR_W-1:0] neighbor_q;
  (* keep *) logic [1:0][SELECTS-1:0][TUN_W-1:0] tunnel_q;
  logic                              fill_q;
  (* keep *) logic [SELECTS-1:0]     active_q;    // bank of the last step
  (* keep *) logic [SELECTS-1:0]     finished_q;  // the last step finished its packet
  logic [SELECTS-1:0]                active;
  logic                              finish;

  // COMPARE AND NEXT SEARCH PER BANK
  logic [1:0][BITS-1:0]    same_neighbor;
  logic [1:0][BITS-1:0]    same_tunnel;
  logic [1:0][BITS-1:0]    rest_primary;
  logic [1:0][BITS-1:0]    rest_backup;
  logic [1:0]              next_primary;
  logic [1:0][NBR_W-1:0]   next_neighbor;
  logic [1:0]              next_backup;
  logic [1:0][TUN_W-1:0]   next_tunnel;
  logic [1:0][2**NBR_W-1:0] bank_live;
  logic [1:0][2**NBR_W-1:0] bank_neighbor_hot;
  logic [1:0]              bank_up;

  for (genvar j = 0; j < 2; j++) begin : g_bank
    always_comb begin
      for (int b = 0; b < BITS; b++) begin
        same_neighbor[j][b] = nbr_q[j][b] == neighbor_q[j][b / GROUP];
        same_tunnel[j][b] = tun_q[j][b] == tunnel_q[j][b / GROUP];
        rest_primary[j][b] = remaining_q[j][b] & ~same_neighbor[j][b];
      end
    end

    // In the primary phase the backup search runs over the bits that a down neighbor would
    // move, in the backup phase over the bits left after this tunnel's copy.
    always_comb begin
      for (int b = 0; b < BITS; b++) begin
        if (primary_q[j][b / GROUP]) begin
          rest_backup[j][b] = backup_q[j][b] | remaining_q[j][b] & same_neighbor[j][b];
        end else begin
          rest_backup[j][b] = backup_q[j][b] & ~same_tunnel[j][b];
        end
      end
    end

    bier_lowest_id #(
      .BITS (BITS),
      .ID_W (NBR_W)
    ) u_primary (
      .ids   (nbr_q[j]),
      .bits  (rest_primary[j]),
      .found (next_primary[j]),
      .id    (next_neighbor[j])
    );

    bier_lowest_id #(
      .BITS (BITS),
      .ID_W (TUN_W)
    ) u_backup (
      .ids   (tun_q[j]),
      .bits  (rest_backup[j]),
      .found (next_backup[j]),
      .id    (next_tunnel[j])
    );

    assign bank_live[j] = live_q[header_q[j][HDR_SD_MSB:HDR_SD_LSB] * 32 +: 32];
    assign bank_neighbor_hot[j] = (2**NBR_W)'(1) << neighbor_q[j][GROUPS];
    assign bank_up[j] = |(bank_live[j] & bank_neighbor_hot[j]);
  end

  // ACTIVE BANK
  // The nets primary, neighbor, header and valid are kept, so that a later change of the
  // copy-valid term finds them in the netlist.
  logic                         select;
  (* keep *) logic              primary;
  (* keep *) logic [NBR_W-1:0]  neighbor;
  logic                         neighbor_up;
  logic                         other_neighbor;
  logic                         backup;
  logic [TUN_W-1:0]             tunnel;
  logic                         tunnel_used;
  logic                         other_tunnel;
  (* keep *) logic [HEADER-1:0] header;

  // A finish turns to the other bank through a register of its own, so that the finish term,
  // which waits for the last search, reaches no more than these flops in its cycle.
  assign active = active_q ^ finished_q;
  assign finished = finished_q[GROUPS];
  assign select = active[GROUPS];
  assign primary = primary_q[select][GROUPS];
  assign neighbor = neighbor_q[select][GROUPS];
  assign neighbor_up = bank_up[select];
  assign other_neighbor = next_primary[select];
  assign backup = backup_found_q[select];
  assign tunnel = tunnel_q[select][GROUPS];
  assign tunnel_used = backup & tunnel != '0;
  assign other_tunnel = next_backup[select];
  assign header = header_q[select];

  // STEP
  // A step without a copy (backup move, tunnel-0 drop) advances at once. A copy advances only
  // on a grant.
  logic            emits;
  logic            advance;
  (* keep *) logic valid;

  assign emits = primary ? neighbor_up : tunnel_used;
  assign advance = grant | ~emits;
  assign valid = rst_n & grant & emits;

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
        clear_primary[j][b] = (active[b / GROUP] == j[0]) & advance & same_neighbor[j][b];
        clear_backup[j][b] = (active[b / GROUP] == j[0]) & ~primary & advance & same_tunnel[j][b];
        move_backup[j][b] = (active[b / GROUP] == j[0]) & primary & ~neighbor_up & same_neighbor[j][b];
      end
    end
  end

  // NEXT IDS
  // The primary search moves on with every step of the primary phase. The backup search moves
  // on when a down neighbor's bits join the backup bits, and with every step of the backup
  // phase. A loaded bank starts from the ID of its lowest bit, which the slice finds next to
  // the planes.
  logic [1:0] loading;
  logic [1:0] step_primary;
  logic [1:0] step_backup;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      loading[j] = load & fill_q == j[0];
      step_primary[j] = select == j[0] & primary & advance;
      step_backup[j] = select == j[0] & (primary ? ~neighbor_up : backup & advance);
    end
  end

  // Only the phase, search and bank registers take the reset. The bits and IDs of a bank count
  // only while its phase registers say so, and a load clears the backup bits. A loaded BitString
  // is never 0, since the queue drops those at its head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primary_q <= '0;
      backup_found_q <= '0;
      fill_q <= 1'b0;
      active_q <= '0;
      finished_q <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (loading[j]) begin
          primary_q[j] <= '1;
        end else if (step_primary[j]) begin
          primary_q[j] <= {SELECTS{next_primary[j]}};
        end
        if (step_backup[j]) begin
          backup_found_q[j] <= next_backup[j];
        end
      end
      fill_q <= fill_q ^ load;
      active_q <= active;
      finished_q <= {SELECTS{finish}};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (loading[j]) begin
        remaining_q[j] <= load_bitstring;
        backup_q[j] <= '0;
        neighbor_q[j] <= {SELECTS{load_neighbor}};
      end else begin
        remaining_q[j] <= remaining_q[j] & ~clear_primary[j];
        backup_q[j] <= backup_q[j] & ~clear_backup[j] | remaining_q[j] & move_backup[j];
        if (step_primary[j]) begin
          neighbor_q[j] <= {SELECTS{next_neighbor[j]}};
        end
      end
      if (step_backup[j]) begin
        tunnel_q[j] <= {SELECTS{next_tunnel[j]}};
      end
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
      if (loading[j]) begin
        nbr_q[j] <= load_nbr;
        tun_q[j] <= load_tun;
        header_q[j] <= load_header;
      end
    end
  end

  // COPY MASK
  logic [1:0][BITS-1:0] bank_take;
  logic [BITS-1:0]      take;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int b = 0; b < BITS; b++) begin
        bank_take[j][b] = primary_q[j][b / GROUP] ? remaining_q[j][b] & same_neighbor[j][b]
                                       : backup_q[j][b] & same_tunnel[j][b];
      end
    end
    for (int b = 0; b < BITS; b++) begin
      take[b] = bank_take[active[b / GROUP]][b];
    end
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
