VERSION 5.8 ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - u_fill FILLER_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
