VERSION 5.8 ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 242572 190890 ) ;
COMPONENTS 6 ;
    - u_bank0 wcb_bank + FIXED ( 0 118530 ) N ;
    - u_bank1 wcb_bank + FIXED ( 128224 118530 ) N ;
    - u_bank2 wcb_bank + FIXED ( 0 0 ) FS ;
    - u_bank3 wcb_bank + FIXED ( 128224 0 ) S ;
    - u_log0 fakeram_256x64 + FIXED ( 2000 74448 ) N ;
    - u_log1 fakeram_256x64 + FIXED ( 112926 74448 ) N ;
END COMPONENTS
PINS 3 ;
    - st0_valid + NET st0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 30000 35 ) N ;
    - l2_wr1_valid + NET l2_wr1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 242537 150000 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 94864 35 ) N ;
END PINS
END DESIGN
