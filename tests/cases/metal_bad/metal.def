VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sueca_tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2000 ) ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) N ;
    - TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - _100_ INVx2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_L + FIXED ( 2160 0 ) N ;
    - _102_ AND2x2_ASAP7_75t_L + PLACED ( 3294 0 ) N ;
    - u_config.status_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - spare_inv_a INVx1_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - spare_nand_b NAND2xp5_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
    - spare_nor_c NOR2xp33_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - spare_and_d AND2x2_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 10800 0 ) N ;
    - FILLER_1_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 594 270 ) FS ;
    - FILLER_1_4 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 648 270 ) FS ;
    - u_intake.gen_lane\[1\].hold7 HB1xp67_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - eco_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 10854 0 ) N ;
END COMPONENTS
NETS 6 ;
    - net_a ( _100_ Y ) ( spare_inv_a A ) + USE SIGNAL
      + ROUTED M2 ( 1150 135 ) ( 6550 * )
      NEW M1 ( 1150 135 ) VIA12 ;
    - net_b ( _101_ Y ) ( _102_ A ) ( spare_and_d A ) + USE SIGNAL
      + ROUTED M2 ( 2300 135 ) ( 9790 * ) ;
    - net_c ( _102_ Y ) ( eco_buf_1 A ) ( u_intake.gen_lane\[1\].hold7 A ) + USE SIGNAL
      + ROUTED M2 ( 3380 135 ) ( 10900 * )
      NEW M3 ( 3380 135 ) ( * 405 ) ;
    - net_d ( eco_buf_1 Y ) ( u_config.status_q\[2\] D ) ( spare_nand_b A ) + USE SIGNAL
      + ROUTED M2 ( 5470 135 ) ( 10920 * ) ;
    - net_e ( spare_inv_a Y ) ( _101_ A ) + USE SIGNAL
      + ROUTED M3 ( 2230 135 ) ( 6620 * ) ;
    - spare_tie ( TIELO_0 L ) ( spare_nand_b B ) ( spare_nor_c A ) ( spare_nor_c B )
      ( spare_and_d B ) + USE SIGNAL
      + ROUTED M1 ( 600 100 ) ( 9800 * ) ;
END NETS
END DESIGN
