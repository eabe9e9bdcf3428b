VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sueca_tsu ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - u_pool.gen_macro\[0\].u_sram.u_macro fakeram7_256x32 + FIXED ( 2000 2000 ) N ;
    - _100_ FAx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - _101_ AND2x2_ASAP7_75t_L + PLACED ( 21000 2160 ) N ;
    - _102_ INVx1_ASAP7_75t_L + PLACED ( 22000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 30000 19988 ) S ;
    - disp_valid + NET disp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 12 10000 ) E ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 0 2160 ) ( 40000 2160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 40000 1080 ) ;
END SPECIALNETS
END DESIGN
