module tiny (clk, scan_en, a, b, scan_in, y, scan_out);
  input clk;
  input scan_en;
  input a;
  input b;
  input scan_in;
  output y;
  output scan_out;

  BUFx4_ASAP7_75t_L input1 ();
  BUFx8_ASAP7_75t_L output2 ();
  BUFx2_ASAP7_75t_L rebuffer3 ();
  TIEHIx1_ASAP7_75t_L _6__4 ();
  BUFx3_ASAP7_75t_L load_slew5 ();
  AO21x1_ASAP7_75t_L remap8 ();
  BUFx4_ASAP7_75t_L rebuffer9 ();
  BUFx4_ASAP7_75t_L scan_out_0_buffer ();
  INVx1_ASAP7_75t_L _1_ ();
  SDFHx1_ASAP7_75t_L r1 ();
  NAND2x2_ASAP7_75t_L _2_ ();
  SDFHx1_ASAP7_75t_L r2 ();
  TIEHIx1_ASAP7_75t_L _6_ ();
  TAPCELL_ASAP7_75t_L TAP_0 ();
  fakeram7_256x34 u_ram ();
endmodule
