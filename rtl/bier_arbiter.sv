// Rotating-priority grant of up to four egress streams a cycle among all engines.
module bier_arbiter
  import bier_pkg::*;
#(
  parameter int COUNT = ALL_ENGINES
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [COUNT-1:0]                          slice_req,
  input  logic                                      block,  // egress table write in the next stage-6 slot
  output logic [COUNT-1:0]                          grant,
  output logic [COUNT-1:0][$clog2(STREAMS)-1:0]     tag
);

  localparam int POINTER_W = $clog2(COUNT);
  localparam int TAG_W = $clog2(STREAMS);

  typedef logic [POINTER_W-1:0] position_t;
  typedef logic [POINTER_W:0] count_t;

  logic [COUNT-1:0]               request;
  position_t                      pointer;
  position_t                      pointer_next;
  position_t [COUNT-1:0]          distance;
  count_t [COUNT-1:0]             ahead;
  logic [COUNT-1:0]               behind;
  logic [COUNT-1:0]               grant_next;
  logic [COUNT-1:0][TAG_W-1:0]    tag_next;
  logic [COUNT-1:0]               last;

  // REQUEST STAGE
  // Placed beside the arbiter so that the wire from the slices ends at a register, not in the scan logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= slice_req;
    end
  end

  // SCAN ORDER
  // Every engine counts the requests that come before it in the scan from the pointer, so no rotation is built.
  always_comb begin
    for (int e = 0; e < COUNT; e++) begin
      distance[e] = position_t'(e) - pointer;
    end
  end

  always_comb begin
    for (int e = 0; e < COUNT; e++) begin
      ahead[e] = '0;
      behind[e] = 1'b0;
      for (int x = 0; x < COUNT; x++) begin
        if (request[x] && distance[x] < distance[e]) begin
          ahead[e] = ahead[e] + 1'b1;
        end
        if (request[x] && distance[x] > distance[e]) begin
          behind[e] = 1'b1;
        end
      end
    end
  end

  // GRANTS AND STREAMS
  always_comb begin
    pointer_next = pointer;
    for (int e = 0; e < COUNT; e++) begin
      grant_next[e] = ~block & request[e] & (ahead[e] < count_t'(STREAMS));
      tag_next[e] = grant_next[e] ? ahead[e][TAG_W-1:0] : '0;
      last[e] = grant_next[e] & ((ahead[e] == count_t'(STREAMS - 1)) | ~behind[e]);
      if (last[e]) begin
        pointer_next = position_t'(e + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      grant <= '0;
      tag <= '0;
    end else begin
      pointer <= pointer_next;
      grant <= grant_next;
      tag <= tag_next;
    end
  end

endmodule
