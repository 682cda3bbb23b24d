module bier_frr (clk,
    scan_en,
    din,
    dout);
 input clk;
 input scan_en;
 input din;
 output dout;

 wire clk_top;
 wire clk_near;
 wire clk_leaf;
 wire launch_n;
 wire [4:0] chain;

 BUFx8_ASAP7_75t_L clkbuf_top (.A(clk),
    .Y(clk_top));
 BUFx2_ASAP7_75t_L clkbuf_near (.A(clk_top),
    .Y(clk_near));
 BUFx2_ASAP7_75t_L clkbuf_leaf (.A(clk_near),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_L \launch_q$_DFF_P_  (.CLK(clk_leaf),
    .D(din),
    .QN(launch_n));
 INVx1_ASAP7_75t_L launch_inv (.A(launch_n),
    .Y(chain[0]));
 bier_slice \g_slice[0].u_slice  (.clk(clk_top),
    .scan_en(scan_en),
    .din(chain[0]),
    .dout(chain[1]));
 bier_slice \g_slice[1].u_slice  (.clk(clk_top),
    .scan_en(scan_en),
    .din(chain[1]),
    .dout(chain[2]));
 bier_slice \g_slice[2].u_slice  (.clk(clk_top),
    .scan_en(scan_en),
    .din(chain[2]),
    .dout(chain[3]));
 bier_slice \g_slice[3].u_slice  (.clk(clk_top),
    .scan_en(scan_en),
    .din(chain[3]),
    .dout(chain[4]));
 DFFHQNx1_ASAP7_75t_L \capture_q$_DFF_P_  (.CLK(clk_leaf),
    .D(chain[4]),
    .QN(dout));
endmodule
