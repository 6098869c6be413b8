# Placed cell-table bad case, with a cell that no step of the flow names
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_table_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 5 ;
    - state_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - _3_ INVx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - hold7 HB1xp67_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - eco_patch_3 BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
