VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - gate NAND2xp5_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( flop_a SI ) + USE SIGNAL ;
    - net2 ( flop_a QN ) ( gate A ) ( gate B ) + USE SIGNAL ;
    - net3 ( gate Y ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
