// Sizes shared by the replication unit and its slices.
package bier_pkg;

  // ENGINES is set from the first synthesis (2 planned, 1 accepted)
  localparam int ENGINES = 2;
  localparam int SLICES = 4;
  localparam int STREAMS = 4;
  localparam int ALL_ENGINES = SLICES * ENGINES;

  localparam int BITS = 256;
  localparam int HEADER = 40;
  localparam int NBR_W = 5;
  localparam int TUN_W = 4;
  localparam int ROW_W = 6;
  localparam int ENCAP = 64;
  localparam int ADJ_W = 34;

  localparam int SCAN_CHAINS = 8;

  // header fields
  localparam int HDR_SD_MSB = 39;
  localparam int HDR_SD_LSB = 37;
  localparam int HDR_SET_MSB = 36;
  localparam int HDR_SET_LSB = 34;
  localparam int HDR_INGRESS_MSB = 33;
  localparam int HDR_INGRESS_LSB = 29;

endpackage
