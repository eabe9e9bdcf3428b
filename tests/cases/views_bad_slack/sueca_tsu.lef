VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO sueca_tsu
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sueca_tsu 0 0 ;
  SIZE 10.08 BY 10.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 1.008 0.192 1.032 ;
    END
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.016 0.192 2.040 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.024 0.192 3.048 ;
    END
  END b
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.888 5.040 10.080 5.064 ;
    END
  END y
  OBS
    LAYER M1 ;
      RECT 0 0 10.08 10.08 ;
    LAYER M2 ;
      RECT 0 0 10.08 10.08 ;
    LAYER M3 ;
      RECT 0 0 10.08 10.08 ;
  END
END sueca_tsu

END LIBRARY
