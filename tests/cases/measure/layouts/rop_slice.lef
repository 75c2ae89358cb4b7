VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rop_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M3 ;
        RECT 8.000 0.000 8.024 0.200 ;
    END
  END clk
  PIN q_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 10.000 0.000 10.024 0.200 ;
    END
  END q_valid
  PIN q_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 11.976 0.000 12.000 0.200 ;
    END
  END q_credit
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
  END
END rop_slice

END LIBRARY
