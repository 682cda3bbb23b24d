VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bier_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 170.000 BY 280.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 84.980 279.900 85.020 280.000 ;
    END
  END clk
END bier_slice

END LIBRARY
