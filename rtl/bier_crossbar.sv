// Crossbar stage of every engine with the stream-tag and table-write delay lines.
module bier_crossbar
  import bier_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // arbiter tags, one edge after the grant
  input  logic [ALL_ENGINES-1:0][$clog2(STREAMS)-1:0] grant_tag,

  // spine copy stage
  input  logic [ALL_ENGINES-1:0]                     stage4_valid,
  input  logic [ALL_ENGINES-1:0]                     stage4_kind,
  input  logic [ALL_ENGINES-1:0][NBR_W-1:0]          stage4_id,
  input  logic [ALL_ENGINES-1:0][HEADER-1:0]         stage4_header,
  input  logic [ALL_ENGINES-1:0][BITS-1:0]           stage4_bitstring,

  // crossbar stage
  output logic [ALL_ENGINES-1:0][NBR_W-1:0]          stage5_id,
  output logic [ALL_ENGINES-1:0][HEADER-1:0]         stage5_header,
  output logic [ALL_ENGINES-1:0][BITS-1:0]           stage5_bitstring,
  output logic [STREAMS-1:0][ALL_ENGINES-1:0]        stage5_adj_select,
  output logic [STREAMS-1:0][ALL_ENGINES-1:0]        stage5_tun_select,

  // egress table writes
  input  logic                                       adj_token,
  input  logic                                       tun_token,
  output logic                                       adj_write,
  output logic                                       tun_write
);

  localparam int TAG_W = $clog2(STREAMS);
  localparam int TOKEN_STAGES = 5;

  logic [ALL_ENGINES-1:0][TAG_W-1:0] tag_grant_stage;
  logic [ALL_ENGINES-1:0][TAG_W-1:0] tag_copy_stage;
  logic [ALL_ENGINES-1:0][TAG_W-1:0] tag_spine_stage;
  logic [TOKEN_STAGES-1:0]           adj_line;
  logic [TOKEN_STAGES-1:0]           tun_line;

  // STREAM TAG DELAY LINE
  // The tag walks beside the grant and the copy so that it sits next to the spine copy stage.
  always_ff @(posedge clk) begin
    tag_grant_stage <= grant_tag;
    tag_copy_stage <= tag_grant_stage;
    tag_spine_stage <= tag_copy_stage;
  end

  // STREAM SELECT
  // Selects are kept per table so that the table address path sees a small fan-out, not the whole copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_adj_select <= '0;
      stage5_tun_select <= '0;
    end else begin
      for (int i = 0; i < STREAMS; i++) begin
        for (int e = 0; e < ALL_ENGINES; e++) begin
          stage5_adj_select[i][e] <= stage4_valid[e] & ~stage4_kind[e] & (tag_spine_stage[e] == TAG_W'(i));
          stage5_tun_select[i][e] <= stage4_valid[e] & stage4_kind[e] & (tag_spine_stage[e] == TAG_W'(i));
        end
      end
    end
  end

  // COPY DATA
  always_ff @(posedge clk) begin
    stage5_id <= stage4_id;
    stage5_header <= stage4_header;
    stage5_bitstring <= stage4_bitstring;
  end

  // TABLE WRITE TOKENS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adj_line <= '0;
      tun_line <= '0;
    end else begin
      adj_line <= {adj_line[TOKEN_STAGES-2:0], adj_token};
      tun_line <= {tun_line[TOKEN_STAGES-2:0], tun_token};
    end
  end

  assign adj_write = adj_line[TOKEN_STAGES-1];
  assign tun_write = tun_line[TOKEN_STAGES-1];

endmodule
