VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bier_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
COMPONENTS 16 ;
    - u_fifo.count_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_engine.find_0 AO21x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_engine.find_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_engine.find_2 INVx2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_engine.mask_0 AND2x2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_engine.mask_1 OR3x1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - u_engine.mask_2 AO22x1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_table.read_0 BUFx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_table.read_1 INVx1_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - scan_tie TIELOx1_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
    - g_plane[0].u_sram.u_ram fakeram7_64x256 + PLACED ( 10000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 15000 0 ) N ;
END COMPONENTS
END DESIGN
