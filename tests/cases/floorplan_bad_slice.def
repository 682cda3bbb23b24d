VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bier_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104220 240030 ) ;
ROW ROW_LOGIC asap7sc7p5t 33264 0 N DO 698 BY 871 STEP 54 270 ;
ROW ROW_NORTH asap7sc7p5t 0 235170 N DO 1930 BY 18 STEP 54 270 ;
COMPONENTS 17 ;
- u_table.g_plane\[0\].u_sram.u_ram fakeram7_64x256 + FIXED ( 0 0 ) FN ;
- u_table.g_plane\[1\].u_sram.u_ram fakeram7_64x256 + FIXED ( 0 46980 ) FN ;
- u_table.g_plane\[2\].u_sram.u_ram fakeram7_64x256 + FIXED ( 0 93960 ) N ;
- u_table.g_plane\[3\].u_sram.u_ram fakeram7_64x256 + FIXED ( 0 140940 ) FN ;
- u_table.g_plane\[4\].u_sram.u_ram fakeram7_64x256 + FIXED ( 0 187920 ) FN ;
- u_table.g_plane\[5\].u_sram.u_ram fakeram7_64x256 + FIXED ( 70970 0 ) N ;
- u_table.g_plane\[6\].u_sram.u_ram fakeram7_64x256 + FIXED ( 70970 46980 ) N ;
- u_table.g_plane\[7\].u_sram.u_ram fakeram7_64x256 + FIXED ( 70970 93960 ) N ;
- u_table.g_plane\[8\].u_sram.u_ram fakeram7_64x256 + FIXED ( 70970 140940 ) N ;
- u_engine\[0\].row_q_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 120150 ) N ;
- u_engine\[1\].row_q_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 41350 120150 ) N ;
- u_engine\[0\].row_q_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 42700 120150 ) N ;
- u_engine\[1\].row_q_reg_3 SDFHx1_ASAP7_75t_R + PLACED ( 44050 120150 ) N ;
- u_engine\[0\].row_q_reg_4 SDFHx1_ASAP7_75t_R + PLACED ( 45400 120150 ) N ;
- u_engine\[1\].row_q_reg_5 SDFHx1_ASAP7_75t_R + PLACED ( 46750 120150 ) N ;
- u_engine\[0\].row_q_reg_6 SDFHx1_ASAP7_75t_R + PLACED ( 48100 120150 ) N ;
- u_engine\[1\].row_q_reg_7 SDFHx1_ASAP7_75t_R + PLACED ( 49450 120150 ) N ;
END COMPONENTS
PINS 22 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2000 240030 ) S ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 6320 240030 ) S ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 10640 0 ) N ;
- desc_ready + NET desc_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 14960 240030 ) S ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 19280 240030 ) S ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 23600 240030 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 27920 240030 ) S ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 32240 240030 ) S ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 36560 240030 ) S ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40880 240030 ) S ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 45200 240030 ) S ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 49520 240030 ) S ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 53840 240030 ) S ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 58160 240030 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 62480 240030 ) S ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 66800 240030 ) S ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 71120 240030 ) S ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 75440 240030 ) S ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 79760 240030 ) S ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 84080 240030 ) S ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 88400 240030 ) S ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 92720 240030 ) S ;
END PINS
NETS 19 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_engine\[0\].row_q_reg_0 SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_engine\[0\].row_q_reg_0 QN ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_engine\[1\].row_q_reg_1 SI ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) ( u_engine\[1\].row_q_reg_1 QN ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( u_engine\[0\].row_q_reg_2 SI ) + USE SIGNAL ;
- scan_out[2] ( PIN scan_out[2] ) ( u_engine\[0\].row_q_reg_2 QN ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( u_engine\[1\].row_q_reg_3 SI ) + USE SIGNAL ;
- scan_out[3] ( PIN scan_out[3] ) ( u_engine\[1\].row_q_reg_3 QN ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) ( u_engine\[0\].row_q_reg_4 SI ) + USE SIGNAL ;
- scan_out[4] ( PIN scan_out[4] ) ( u_engine\[0\].row_q_reg_4 QN ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) ( u_engine\[1\].row_q_reg_5 SI ) + USE SIGNAL ;
- scan_chain_5 ( u_engine\[1\].row_q_reg_5 QN ) + USE SIGNAL ;
- scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) ( u_engine\[0\].row_q_reg_6 SI ) + USE SIGNAL ;
- scan_out[6] ( PIN scan_out[6] ) ( u_engine\[0\].row_q_reg_6 QN ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) ( u_engine\[1\].row_q_reg_7 SI ) + USE SIGNAL ;
- scan_out[7] ( PIN scan_out[7] ) ( u_engine\[1\].row_q_reg_7 QN ) + USE SIGNAL ;
- clk ( PIN clk ) ( u_engine\[0\].row_q_reg_0 CLK ) ( u_engine\[1\].row_q_reg_1 CLK ) ( u_engine\[0\].row_q_reg_2 CLK ) ( u_engine\[1\].row_q_reg_3 CLK ) ( u_engine\[0\].row_q_reg_4 CLK ) ( u_engine\[1\].row_q_reg_5 CLK ) ( u_engine\[0\].row_q_reg_6 CLK ) ( u_engine\[1\].row_q_reg_7 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( u_engine\[0\].row_q_reg_0 SE ) ( u_engine\[1\].row_q_reg_1 SE ) ( u_engine\[0\].row_q_reg_2 SE ) ( u_engine\[1\].row_q_reg_3 SE ) ( u_engine\[0\].row_q_reg_4 SE ) ( u_engine\[1\].row_q_reg_5 SE ) ( u_engine\[0\].row_q_reg_6 SE ) ( u_engine\[1\].row_q_reg_7 SE ) + USE SIGNAL ;
END NETS
END DESIGN
