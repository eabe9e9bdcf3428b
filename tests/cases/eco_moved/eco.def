VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sueca_tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 13 ;
    - u_pool.gen_macro\[0\].u_sram.u_macro fakeram7_256x32 + FIXED ( 2000 2000 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + PLACED ( 20000 1080 ) FS ;
    - FILLER_0_9 DECAPx1_ASAP7_75t_L + PLACED ( 20700 1080 ) N ;
    - _200_ INVx1_ASAP7_75t_L + PLACED ( 21000 1080 ) N ;
    - load_slew9 BUFx4_ASAP7_75t_L + PLACED ( 21446 1080 ) N ;
    - _204_ INVx2_ASAP7_75t_L + PLACED ( 24000 1080 ) N ;
    - _205_ AND2x4_ASAP7_75t_L + PLACED ( 25216 1080 ) N ;
    - _206_ NAND2xp5_ASAP7_75t_L + FIXED ( 26000 1080 ) N ;
    - _207_ MAJx2_ASAP7_75t_L + PLACED ( 27000 1080 ) N ;
    - u_intake.count_q\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 28000 1350 ) FS ;
    - hold12 HB1xp67_ASAP7_75t_L + PLACED ( 29000 1080 ) N ;
    - eco_cell_1 XOR2x1_ASAP7_75t_L + PLACED ( 22000 1080 ) N ;
    - eco_cell_2 OR2x2_ASAP7_75t_L + PLACED ( 22500 1080 ) N ;
END COMPONENTS
END DESIGN
