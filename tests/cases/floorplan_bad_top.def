VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bier_frr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 410000 ) ;
ROW ROW_SPINE asap7sc7p5t 0 282150 N DO 14814 BY 436 STEP 54 270 ;
ROW ROW_EAST asap7sc7p5t 739962 0 N DO 1110 BY 1045 STEP 54 270 ;
COMPONENTS 12 ;
- g_slice\[0\].u_slice bier_slice + FIXED ( 0 0 ) N ;
- g_slice\[1\].u_slice bier_slice + FIXED ( 182000 0 ) N ;
- g_slice\[2\].u_slice bier_slice + FIXED ( 364000 0 ) N ;
- g_slice\[3\].u_slice bier_slice + FIXED ( 549000 0 ) N ;
- g_stream\[0\].u_egress.u_adj_table.u_ram fakeram7_256x34 + FIXED ( 729790 24000 ) FN ;
- g_stream\[0\].u_egress.u_tun_table.u_ram fakeram7_128x64 + FIXED ( 722000 0 ) FN ;
- g_stream\[1\].u_egress.u_adj_table.u_ram fakeram7_256x34 + FIXED ( 729790 94000 ) FN ;
- g_stream\[1\].u_egress.u_tun_table.u_ram fakeram7_128x64 + FIXED ( 722000 70000 ) N ;
- g_stream\[2\].u_egress.u_adj_table.u_ram fakeram7_256x34 + FIXED ( 729790 164000 ) FN ;
- g_stream\[2\].u_egress.u_tun_table.u_ram fakeram7_128x64 + FIXED ( 722000 140000 ) FN ;
- g_stream\[3\].u_egress.u_adj_table.u_ram fakeram7_256x34 + FIXED ( 729790 234000 ) FN ;
- g_stream\[3\].u_egress.u_tun_table.u_ram fakeram7_128x64 + FIXED ( 722000 210000 ) FN ;
END COMPONENTS
PINS 15 ;
- desc_valid[0] + NET desc_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 200000 ) N ;
- desc_ready[0] + NET desc_ready[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 210000 ) N ;
- copy_valid[0] + NET copy_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 800000 200000 ) N ;
- copy_kind[0] + NET copy_kind[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 220000 ) N ;
- live_up[0] + NET live_up[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 300000 410000 ) N ;
- psel + NET psel + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 400000 410000 ) N ;
- prdata[0] + NET prdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 410000 410000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 420000 410000 ) N ;
- presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 430000 410000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 440000 410000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 450000 410000 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 460000 410000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 470000 410000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 480000 410000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 700000 410000 ) N ;
END PINS
END DESIGN
