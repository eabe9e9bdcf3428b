VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sueca_tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2000 ) ;
COMPONENTS 17 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - _102_ AND2x2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - _103_ BUFx2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - u_config.status_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - spare_inv_a INVx1_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - spare_nand_b NAND2xp5_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
    - spare_nor_c NOR2xp33_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - spare_and_d AND2x2_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 10800 0 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 10854 0 ) N ;
    - FILLER_1_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 270 ) FS ;
    - FILLER_1_4 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 648 270 ) FS ;
    - u_intake.gen_lane\[1\].hold7 HB1xp67_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
END COMPONENTS
NETS 5 ;
    - net_a ( _100_ Y ) ( _101_ A ) + USE SIGNAL
      + ROUTED M2 ( 1150 135 ) ( 2230 * )
      NEW M1 ( 1150 135 ) VIA12 ;
    - net_b ( _101_ Y ) ( _102_ A ) + USE SIGNAL
      + ROUTED M2 ( 2300 135 ) ( 3310 * ) ;
    - net_c ( _102_ Y ) ( _103_ A ) ( u_intake.gen_lane\[1\].hold7 A ) + USE SIGNAL
      + ROUTED M2 ( 3380 135 ) ( 4390 * )
      NEW M3 ( 3380 135 ) ( * 405 ) ;
    - net_d ( _103_ Y ) ( u_config.status_q\[2\] D ) + USE SIGNAL
      + ROUTED M2 ( 4460 135 ) ( 5470 * ) ;
    - spare_tie ( TIELO_0 L ) ( spare_inv_a A ) ( spare_nand_b A ) ( spare_nand_b B )
      ( spare_nor_c A ) ( spare_nor_c B ) ( spare_and_d A ) ( spare_and_d B ) + USE SIGNAL
      + ROUTED M1 ( 600 100 ) ( 9800 * ) ;
END NETS
END DESIGN
