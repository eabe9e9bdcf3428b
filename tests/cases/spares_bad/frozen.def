# Frozen layout of the bad case: every spare in its place
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sueca_tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 20000 ) ;
COMPONENTS 10 ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 4162 2160 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 5512 2160 ) N ;
    - spare_0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 14000 2160 ) N ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 14162 2160 ) N ;
    - spare_1_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 15512 2160 ) N ;
    - spare_1_inv_0 INVx2_ASAP7_75t_L + PLACED ( 15836 2160 ) N ;
    - u_logic_a AND2x2_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - u_far AND2x2_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET spare_1_flop_0_qn + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( spare_0_flop_0 CLK ) ( spare_1_flop_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_flop_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_flop_0 SI ) + USE SIGNAL ;
    - spare_0_tie_lo ( spare_0_tie L ) ( spare_0_flop_0 D ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B )
      ( spare_0_inv_0 A ) + USE SIGNAL ;
    - spare_0_flop_0_qn ( spare_0_flop_0 QN ) ( spare_1_flop_0 SI ) + USE SIGNAL ;
    - logic_in ( spare_0_nand2_0 Y ) ( u_logic_a A ) + USE SIGNAL ;
    - spare_1_tie_lo ( spare_1_tie L ) ( spare_1_flop_0 SE ) ( spare_1_nand2_0 A ) + USE SIGNAL ;
    - logic_out ( u_logic_a Y ) ( spare_1_flop_0 D ) + USE SIGNAL ;
    - spare_1_flop_0_qn ( spare_1_flop_0 QN ) ( PIN scan_out[0] ) ( u_far A ) + USE SIGNAL ;
END NETS
END DESIGN
