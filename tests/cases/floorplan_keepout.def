# mvr floorplan with one cell placed inside the PLL keep-out at the northeast
# corner; scripts/check_floorplan.py must report it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219240 137160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4020 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_select.count_q INVx1_ASAP7_75t_R + PLACED ( 100008 50220 ) N ;
    - u_bicubic.sum_q INVx1_ASAP7_75t_R + PLACED ( 180036 100170 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
