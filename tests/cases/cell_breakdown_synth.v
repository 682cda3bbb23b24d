module tiny (clk, scan_en, a, b, scan_in, y, scan_out);
  input clk;
  input scan_en;
  input a;
  input b;
  input scan_in;
  output y;
  output scan_out;

  wire n_a;
  wire n2;
  wire q1;
  wire q2;
  wire n4;
  wire tie_a;

  INVx1_ASAP7_75t_L _1_ (.A(a), .Y(n_a));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n_a), .QN(q1));
  NAND2x1_ASAP7_75t_L _2_ (.A(q1), .B(b), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n2), .QN(q2));
  BUFx2_ASAP7_75t_L _4_ (.A(q2), .Y(n4));
  AO21x1_ASAP7_75t_L _3_ (.A1(n4), .A2(b), .B(q1), .Y(y));
  TIELOx1_ASAP7_75t_L _5_ (.L(scan_out));
  TIEHIx1_ASAP7_75t_L _6_ (.H(tie_a));
  fakeram7_256x34 u_ram (.clk(clk), .ce_in(tie_a), .we_in(tie_a), .rd_out(ram_q));
endmodule
