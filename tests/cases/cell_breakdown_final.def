VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 2160 ) ;
COMPONENTS 22 ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - clkbuf_leaf_0_clk BUFx8_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
    - clkbuf_leaf_1_clk BUFx8_ASAP7_75t_SL + PLACED ( 2592 0 ) N ;
    - input1 BUFx4_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 5184 0 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_L + PLACED ( 7776 0 ) N ;
    - _2_ NAND2x2_ASAP7_75t_L + PLACED ( 9072 0 ) N ;
    - hold10 BUFx2_ASAP7_75t_L + PLACED ( 10368 0 ) N ;
    - hold11 BUFx2_ASAP7_75t_L + PLACED ( 11664 0 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 12960 0 ) N ;
    - load_slew5 BUFx3_ASAP7_75t_L + PLACED ( 14256 0 ) N ;
    - rebuffer9 BUFx4_ASAP7_75t_L + PLACED ( 15552 0 ) N ;
    - remap8 AO21x1_ASAP7_75t_L + PLACED ( 16848 0 ) N ;
    - output2 BUFx8_ASAP7_75t_L + PLACED ( 18144 0 ) N ;
    - scan_out_0_buffer BUFx4_ASAP7_75t_L + PLACED ( 19440 0 ) N ;
    - _6_ TIEHIx1_ASAP7_75t_L + PLACED ( 20736 0 ) N ;
    - _6__4 TIEHIx1_ASAP7_75t_L + PLACED ( 22032 0 ) N ;
    - u_ram fakeram7_256x34 + FIXED ( 23328 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 24624 0 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + PLACED ( 25920 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 27216 0 ) N ;
END COMPONENTS
END DESIGN
