module bier_slice (clk, rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire q0;
 wire q1;
 wire q1_n;
 wire q2;
 wire q3;
 wire q3_buffered;
 wire q4;
 wire se_buffered;

 TAPCELL_ASAP7_75t_L tap_0 ();
 BUFx2_ASAP7_75t_SL scan_en_buffer (.A(scan_en), .Y(se_buffered));
 AND2x2_ASAP7_75t_R enable_gate (.A(rst_n), .B(data_in), .Y(enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(enable), .SE(se_buffered), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(data_in), .SE(se_buffered), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(gated_clk), .D(q0), .SE(se_buffered), .SI(q0), .QN(q1));
 INVx1_ASAP7_75t_R scan_inverter (.A(q1), .Y(q1_n));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk), .D(q1), .SE(se_buffered), .SI(q1_n), .QN(q2));
 SDFHx1_ASAP7_75t_L flop_3 (.CLK(gated_clk), .D(q2), .SE(se_buffered), .SI(scan_in[1]), .QN(q3));
 BUFx2_ASAP7_75t_SL scan_buffer (.A(q3), .Y(q3_buffered));
 SDFHx1_ASAP7_75t_L flop_4 (.CLK(clk), .D(q3), .SE(se_buffered), .SI(q3_buffered), .QN(q4));
 assign scan_out[0] = q2;
 assign scan_out[1] = q4;
 assign data_out = q4;
endmodule
