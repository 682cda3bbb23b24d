// APB slave that hands each access to the core clock by request and acknowledge.
module bier_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        presetn,    // raw reset pin
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,      // raw reset pin
  output logic        reg_access,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic {
    IDLE,
    WAIT
  } state_t;

  state_t      state;
  logic        req;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        ack_seen;
  logic        core_reset_seen;
  logic        access;
  logic        refuse;
  logic        start;

  logic        req_seen;
  logic        ack;
  logic [31:0] core_rdata;
  logic        core_error;

  // APB CLOCK SYNCHRONIZERS
  // The acknowledge synchronizer resets to 1 so that no request starts before the core side has dropped it.
  bier_sync #(
    .USE_RESET   (1'b1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  bier_sync #(
    .USE_RESET   (1'b1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (~rst_n),
    .q     (core_reset_seen)
  );

  // APB CLOCK CONTROL
  assign access = psel & penable & ~pready_q;
  assign refuse = access & core_reset_seen;
  assign start = access & ~core_reset_seen & ~ack_seen;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      case (state)
        IDLE: begin
          if (refuse) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (start) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_seen) begin
            pready_q <= 1'b1;
            pslverr_q <= core_error;
            prdata_q <= core_rdata;
            req <= 1'b0;
            state <= IDLE;
          end else if (core_reset_seen) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            req <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held access
  always_ff @(posedge pclk) begin
    if (state == IDLE && start) begin
      hold_addr <= paddr;
      hold_wdata <= pwdata;
      hold_write <= pwrite;
    end
  end

  // APB PINS
  assign pready = pready_q & presetn;
  assign pslverr = pslverr_q & pready;
  assign prdata = prdata_q & {32{pready}};

  // CORE CLOCK SIDE
  bier_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  assign reg_access = req_seen & ~ack & core_rst_n;
  assign reg_write = hold_write;
  assign reg_addr = hold_addr;
  assign reg_wdata = hold_wdata;

  // The acknowledge and read data have no reset so that an access acknowledged before a core reset completes.
  always_ff @(posedge clk) begin
    if (reg_access) begin
      ack <= 1'b1;
      core_rdata <= hold_write ? '0 : reg_rdata;
      core_error <= reg_error;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

endmodule
