VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bier_frr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
COMPONENTS 10 ;
    - g_slice[0].u_slice bier_slice + PLACED ( 0 0 ) N ;
    - g_slice[1].u_slice bier_slice + PLACED ( 1000 0 ) N ;
    - g_slice[2].u_slice bier_slice + PLACED ( 2000 0 ) N ;
    - g_slice[3].u_slice bier_slice + PLACED ( 3000 0 ) N ;
    - u_apb.ready_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_crossbar.select_0 AO22x1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - u_crossbar.select_1 AO22x1_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - u_regs.decode_0 NOR2x1_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - g_stream[0].u_egress.u_adj.u_ram fakeram7_256x34 + PLACED ( 8000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
