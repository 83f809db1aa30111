VERSION 5.8 ;
DESIGN dms ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - _1_ INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - _2_ NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - _3_ BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - _4_ INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - _5_ NOR2x1_OTHER_KIT + PLACED ( 5400 1080 ) N ;
    - u_bin.s6_long_sum\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - u_macro fakeram7_2048x39 + FIXED ( 10000 1080 ) N ;
END COMPONENTS
END DESIGN
