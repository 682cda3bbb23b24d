VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 1 ;
    - u0 BUFx2_ASAP7_75t_L + PLACED ( 5000 2500 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5000 2500 ) N ;
    - a + NET a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 2000 4982 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 4958 ) N ;
    - c[0] + NET c[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 3000 18 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + FIXED ( 9964 1000 ) N ;
    - e + NET e + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -10 0 ) ( 10 100 )
        + PLACED ( 0 2500 ) E ;
    - f + NET f + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 4000 ) N ;
END PINS
END DESIGN
