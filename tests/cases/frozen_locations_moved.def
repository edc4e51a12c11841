# The same layout with two of its ten cells moved by one site, 80% kept
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_locations ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 9892 0 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 972 270 ) FS ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 1836 0 ) N ;
    - u_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 2754 270 ) FS ;
    - u_inv0 INVx2_ASAP7_75t_R + PLACED ( 3564 0 ) N ;
    - u_inv1 INVx2_ASAP7_75t_R + PLACED ( 4428 270 ) FS ;
    - u_buf0 BUFx4_ASAP7_75t_R + PLACED ( 5238 0 ) N ;
    - u_buf1 BUFx4_ASAP7_75t_R + PLACED ( 6156 270 ) FS ;
    - u_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
    - u_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 7884 270 ) FS ;
END COMPONENTS
END DESIGN
