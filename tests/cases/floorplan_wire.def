# mvr routed with one signal wire across the PLL keep-out at the northeast
# corner; scripts/check_floorplan.py --stage routed must report it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219240 137160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4020 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_select.count_q INVx1_ASAP7_75t_R + PLACED ( 100008 50220 ) N ;
    - u_select.last_q INVx1_ASAP7_75t_R + PLACED ( 150012 50220 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - u_select.count
      ( u_select.count_q Y ) ( u_select.last_q A )
      + ROUTED M5 ( 100100 50300 ) ( * 120000 )
      NEW M4 ( 100100 120000 ) ( 190000 * )
      NEW M5 ( 190000 120000 ) ( * 50300 )
      NEW M4 ( 150100 50300 ) ( 190000 * ) ;
END NETS
END DESIGN
