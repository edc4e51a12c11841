# Floorplan check case: a cell in the escape channel of buffer B's read band, which the bvhb_512 plan must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bvhb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 211680 105840 ) ;
COMPONENTS 5 ;
    - u_buffer_b.u_macro fakeram7_64x256 + FIRM ( 12096 6480 ) S ;
    - u_buffer_a.u_macro fakeram7_64x256 + FIRM ( 12096 53712 ) FN ;
    - u_box_store.u_macro fakeram_256x128 + FIRM ( 189216 10800 ) N ;
    - u_merge.stray_inverter INVx1_ASAP7_75t_R + PLACED ( 50004 45090 ) N ;
    - u_merge.clear_inverter INVx1_ASAP7_75t_R + PLACED ( 100008 45090 ) N ;
END COMPONENTS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 45346 36167 ) ( 58738 58033 ) ;
    - PLACEMENT RECT ( 45346 16679 ) ( 58738 38545 ) ;
    - PLACEMENT RECT ( 45346 48959 ) ( 58738 70825 ) ;
    - PLACEMENT RECT ( 45346 68447 ) ( 58738 90313 ) ;
END BLOCKAGES
END DESIGN
