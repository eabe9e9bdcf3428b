VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN size_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1000 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_SRAM + SOURCE TIMING + PLACED ( 3000 1080 ) N ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_reg CLK ) + USE CLOCK ;
    - apb_pclk ( PIN apb_pclk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_reg SE ) + USE SIGNAL ;
    - d ( PIN d ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( u_reg D ) + USE SIGNAL ;
    - qn ( u_reg QN ) ( u_inv A ) + USE SIGNAL ;
    - q ( u_inv Y ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
