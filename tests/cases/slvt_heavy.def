# Five cells, three of them SLVT, for the SLVT share check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_select.count_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_select.sum_a INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_select.sum_b NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_select.sum_c AO21x1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_select.sum_d BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
