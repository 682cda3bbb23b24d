module bier_slice (clk,
    scan_en,
    din,
    dout);
 input clk;
 input scan_en;
 input din;
 output dout;

 wire clk_root;
 wire clk_gated;
 wire stage;
 wire stage_n;
 wire data_n;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L \g_engine[0].u_clock_gate.u_icg  (.CLK(clk_root),
    .ENA(stage),
    .SE(scan_en),
    .GCLK(clk_gated));
 DFFHQNx1_ASAP7_75t_L \first_q$_DFF_P_  (.CLK(clk_root),
    .D(din),
    .QN(stage_n));
 INVx1_ASAP7_75t_L stage_inv (.A(stage_n),
    .Y(stage));
 DFFHQNx1_ASAP7_75t_L \second_q$_DFF_P_  (.CLK(clk_gated),
    .D(stage),
    .QN(data_n));
 INVx1_ASAP7_75t_L out_inv (.A(data_n),
    .Y(dout));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
 fakeram7_64x256 \g_plane[0].u_sram.u_ram  (.clk(clk_root),
    .we_in(scan_en));
endmodule
