// Register map of the replication unit in the core clock domain.
module bier_regs
  import bier_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // access from the APB bridge
  input  logic                     access,
  input  logic                     write,
  input  logic [15:0]              addr,
  input  logic [31:0]              wdata,
  output logic [31:0]              rdata,
  output logic                     error,

  // status of every slice
  input  logic [SLICES*4-1:0]      status,
  output logic [SLICES*4-1:0]      stat_clear,

  // slice table writes
  output logic [SLICES-1:0]        tw_valid,
  output logic [ROW_W-1:0]         tw_row,
  output logic [7:0]               tw_bit,
  output logic [NBR_W-1:0]         tw_nbr,
  output logic [TUN_W-1:0]         tw_tun,

  // egress table writes
  output logic                     adj_token,
  output logic                     tun_token,
  output logic [7:0]               table_index,
  output logic [ADJ_W-1:0]         adj_data,
  output logic [ENCAP-1:0]         tun_data
);

  localparam logic [15:0] ADDR_STATUS       = 16'h000;
  localparam logic [15:0] ADDR_STATUS_CLEAR = 16'h004;
  localparam logic [15:0] ADDR_CAPS         = 16'h008;
  localparam logic [15:0] ADDR_SLICE_TW     = 16'h010;
  localparam logic [15:0] ADDR_ADJ_DATA0    = 16'h020;
  localparam logic [15:0] ADDR_ADJ_DATA1    = 16'h024;
  localparam logic [15:0] ADDR_ADJ_WRITE    = 16'h028;
  localparam logic [15:0] ADDR_TUN_DATA0    = 16'h030;
  localparam logic [15:0] ADDR_TUN_DATA1    = 16'h034;
  localparam logic [15:0] ADDR_TUN_WRITE    = 16'h038;

  localparam logic [31:0] CAPS = {24'b0, 4'(SLICES), 4'(ENGINES)};

  logic mapped;
  logic write_strobe;

  // DECODE
  always_comb begin
    mapped = 1'b1;
    rdata = '0;
    case (addr)
      ADDR_STATUS:       rdata = {{(32 - SLICES * 4){1'b0}}, status};
      ADDR_STATUS_CLEAR: rdata = '0;
      ADDR_CAPS:         rdata = CAPS;
      ADDR_SLICE_TW:     rdata = '0;
      ADDR_ADJ_DATA0:    rdata = adj_data[31:0];
      ADDR_ADJ_DATA1:    rdata = {30'b0, adj_data[ADJ_W-1:32]};
      ADDR_ADJ_WRITE:    rdata = '0;
      ADDR_TUN_DATA0:    rdata = tun_data[31:0];
      ADDR_TUN_DATA1:    rdata = tun_data[63:32];
      ADDR_TUN_WRITE:    rdata = '0;
      default:           mapped = 1'b0;
    endcase
  end

  assign error = ~mapped;
  assign write_strobe = access & write & mapped;

  // PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_clear <= '0;
      tw_valid <= '0;
      adj_token <= 1'b0;
      tun_token <= 1'b0;
    end else begin
      stat_clear <= (write_strobe && addr == ADDR_STATUS_CLEAR) ? wdata[SLICES*4-1:0] : '0;
      tw_valid <= (write_strobe && addr == ADDR_SLICE_TW) ? wdata[26:23] : '0;
      adj_token <= write_strobe && addr == ADDR_ADJ_WRITE;
      tun_token <= write_strobe && addr == ADDR_TUN_WRITE;
    end
  end

  // STAGING AND WRITE FIELDS
  // Accesses arrive at least a full handshake apart, far more than the six edges a table write takes,
  // so the staging registers and the index hold still until the write lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_row <= '0;
      tw_bit <= '0;
      tw_nbr <= '0;
      tw_tun <= '0;
      table_index <= '0;
      adj_data <= '0;
      tun_data <= '0;
    end else if (write_strobe) begin
      case (addr)
        ADDR_SLICE_TW: begin
          tw_tun <= wdata[3:0];
          tw_nbr <= wdata[8:4];
          tw_bit <= wdata[16:9];
          tw_row <= wdata[22:17];
        end
        ADDR_ADJ_DATA0: adj_data[31:0] <= wdata;
        ADDR_ADJ_DATA1: adj_data[ADJ_W-1:32] <= wdata[1:0];
        ADDR_ADJ_WRITE: table_index <= wdata[7:0];
        ADDR_TUN_DATA0: tun_data[31:0] <= wdata;
        ADDR_TUN_DATA1: tun_data[63:32] <= wdata[31:0];
        ADDR_TUN_WRITE: table_index <= {1'b0, wdata[6:0]};
        default: ;
      endcase
    end
  end

endmodule
