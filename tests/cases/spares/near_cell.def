VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgm_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 5 ;
    - spare_west_01_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 10044 10800 ) N ;
    - spare_west_01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 10206 10800 ) N ;
    - _1000_ INVx1_ASAP7_75t_R + PLACED ( 20125 10800 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 80000 50000 ) N ;
    - u_sram.u_macro fakeram7_256x256 + FIXED ( 60000 10000 ) N ;
END COMPONENTS
END DESIGN
