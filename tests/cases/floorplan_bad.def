VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72360 72360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 60000 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 71010 FS DO 1300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_ram_mask.u_macro fakeregfile_64x64 + FIXED ( 2000 30000 ) N ;
    - g_data\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 11000 30000 ) N ;
    - g_data\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 20000 30000 ) N ;
    - g_data\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 29000 30000 ) N ;
    - g_data\[3\].u_ram.u_macro fakeregfile_64x64 + PLACED ( 38000 30000 ) N ;
    - entry_tag\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 30000 5000 ) N ;
    - entry_tag\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 31000 5000 ) N ;
    - entry_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 5000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M4 ( -100 -100 ) ( 100 100 )
        + FIXED ( 100 36000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
    - st_valid + NET st_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - dr_valid + NET dr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 36000 72318 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 40000 18 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 41000 18 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( entry_tag\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_link ( entry_tag\[0\]$_DFF_P_ QN ) ( entry_tag\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( entry_tag\[1\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M7 ( 41000 18 ) ( 41000 5000 ) ;
    - clk_core ( PIN clk_core ) ( entry_tag\[0\]$_DFF_P_ CLK ) ( entry_tag\[1\]$_DFF_P_ CLK ) ( entry_valid$_DFF_P_ CLK ) + USE SIGNAL ;
    - st_valid ( PIN st_valid ) ( entry_valid$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
