# Two spare clusters after a metal change that puts spare_0_and2 ahead of state_q
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_metal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 29 ;
    - spare_0_inv INVx1_ASAP7_75t_L + PLACED ( 9000 5130 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_L + PLACED ( 9270 5130 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 9612 5130 ) N ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 9990 5130 ) N ;
    - spare_0_and2 AND2x2_ASAP7_75t_L + PLACED ( 10368 5130 ) N ;
    - spare_0_or2 OR2x2_ASAP7_75t_L + PLACED ( 10746 5130 ) N ;
    - spare_0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 9000 5400 ) FS ;
    - spare_0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 9486 5400 ) FS ;
    - spare_0_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 9972 5400 ) FS ;
    - spare_0_ao22 AO22x1_ASAP7_75t_L + PLACED ( 10584 5400 ) FS ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 11124 5400 ) FS ;
    - spare_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 12528 5400 ) FS ;
    - spare_1_inv INVx1_ASAP7_75t_L + PLACED ( 39000 13770 ) FS ;
    - spare_1_buf BUFx2_ASAP7_75t_L + PLACED ( 39270 13770 ) FS ;
    - spare_1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 39612 13770 ) FS ;
    - spare_1_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 39990 13770 ) FS ;
    - spare_1_and2 AND2x2_ASAP7_75t_L + PLACED ( 40368 13770 ) FS ;
    - spare_1_or2 OR2x2_ASAP7_75t_L + PLACED ( 39000 14040 ) N ;
    - spare_1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 39378 14040 ) N ;
    - spare_1_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 39864 14040 ) N ;
    - spare_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 40350 14040 ) N ;
    - clkbuf_leaf_0 BUFx2_ASAP7_75t_L + PLACED ( 24000 4050 ) FS ;
    - state_q SDFHx1_ASAP7_75t_L + PLACED ( 19000 9990 ) FS ;
    - logic_and AND2x2_ASAP7_75t_L + PLACED ( 3000 2970 ) FS ;
    - logic_inv INVx1_ASAP7_75t_L + PLACED ( 33000 15930 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 50000 11880 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 58000 1080 ) N ;
    - TAP_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 59000 18900 ) N ;
    - DECAP_0_1 DECAPx1_ASAP7_75t_L + PLACED ( 500 18900 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - out_q + NET out_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - clk_core ( PIN clk_core ) ( clkbuf_leaf_0 A ) + USE CLOCK ;
    - clock_leaf ( clkbuf_leaf_0 Y ) ( state_q CLK ) ( spare_0_flop CLK ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( logic_and A ) ( spare_0_and2 A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( logic_and B ) + USE SIGNAL ;
    - and_out ( logic_and Y ) ( logic_inv A ) + USE SIGNAL ;
    - inv_out ( logic_inv Y ) ( spare_0_and2 B ) + USE SIGNAL ;
    - eco_and ( spare_0_and2 Y ) ( state_q D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( state_q SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( state_q SI ) + USE SIGNAL ;
    - state ( state_q QN ) ( out_buffer A ) + USE SIGNAL ;
    - out_q ( out_buffer Y ) ( PIN out_q ) + USE SIGNAL ;
    - spare_tie_0_net ( spare_tie_0 L ) ( spare_0_inv A ) ( spare_0_buf A ) ( spare_0_nand2 A ) ( spare_0_nand2 B )
      ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_or2 A ) ( spare_0_or2 B )
      ( spare_0_aoi21 A1 ) ( spare_0_aoi21 A2 ) ( spare_0_aoi21 B ) ( spare_0_oai21 A1 ) ( spare_0_oai21 A2 ) ( spare_0_oai21 B )
      ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_ao22 A1 ) ( spare_0_ao22 A2 ) ( spare_0_ao22 B1 ) ( spare_0_ao22 B2 )
      ( spare_0_flop D ) ( spare_0_flop SE ) ( spare_0_flop SI ) + USE SIGNAL ;
    - spare_tie_1_net ( spare_tie_1 L ) ( spare_1_inv A ) ( spare_1_buf A ) ( spare_1_nand2 A ) ( spare_1_nand2 B )
      ( spare_1_nor2 A ) ( spare_1_nor2 B ) ( spare_1_and2 A ) ( spare_1_and2 B ) ( spare_1_or2 A ) ( spare_1_or2 B )
      ( spare_1_aoi21 A1 ) ( spare_1_aoi21 A2 ) ( spare_1_aoi21 B ) ( spare_1_oai21 A1 ) ( spare_1_oai21 A2 ) ( spare_1_oai21 B ) + USE SIGNAL ;
    - spare_1_or2_y ( spare_1_or2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
