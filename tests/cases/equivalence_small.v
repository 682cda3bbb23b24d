module equivalence_small (clk,
    rst_n,
    scan_en,
    test_mode,
    y,
    a,
    b,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 output y;
 input [1:0] a;
 input [1:0] b;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire both_d;
 wire either;
 wire either_d;
 wire both_qn;
 wire either_qn;

 AND3x1_ASAP7_75t_L both_gate (.A(a[0]),
    .B(b[0]),
    .C(rst_n),
    .Y(both_d));
 OR2x2_ASAP7_75t_L either_gate (.A(a[1]),
    .B(b[1]),
    .Y(either));
 AND2x2_ASAP7_75t_L either_reset (.A(either),
    .B(rst_n),
    .Y(either_d));
 SDFHx1_ASAP7_75t_L both_q (.CLK(clk),
    .QN(both_qn),
    .D(both_d),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L either_q (.CLK(clk),
    .QN(either_qn),
    .D(either_d),
    .SE(scan_en),
    .SI(both_qn));
 XOR2x2_ASAP7_75t_L output_gate (.A(both_qn),
    .B(either_qn),
    .Y(y));
 BUFx2_ASAP7_75t_L scan_buffer (.A(either_qn),
    .Y(scan_out[0]));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
