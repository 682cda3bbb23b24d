module bier_frr (clk, pclk, rst_n, presetn, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input pclk;
 input rst_n;
 input presetn;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire [1:0] link_0;
 wire [1:0] link_1;
 wire slice_data;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q3_n;

 bier_slice \g_slice[0].u_slice  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .data_in(data_in), .data_out(slice_data), .scan_in(scan_in[1:0]), .scan_out(link_0));
 bier_slice \g_slice[1].u_slice  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .data_in(slice_data), .data_out(), .scan_in({ link_0[1], link_0[0] }), .scan_out({ link_1[1], link_1[0] }));
 SDFHx1_ASAP7_75t_L top_flop_0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(link_1[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L top_flop_1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(link_1[1]), .QN(q1));
 SDFHx1_ASAP7_75t_L apb_flop_0 (.CLK(pclk), .D(q1), .SE(scan_en), .SI(scan_in[2]), .QN(q2));
 SDFHx1_ASAP7_75t_L apb_flop_1 (.CLK(pclk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
 INVx1_ASAP7_75t_R apb_inverter (.A(q3), .Y(q3_n));
 assign scan_out = { q3_n, q1, q0 };
 assign data_out = q3;
endmodule
