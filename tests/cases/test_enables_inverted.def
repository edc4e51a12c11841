VERSION 5.8 ;
DESIGN bvhb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_stack_gate ICGx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_queue_gate ICGx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - scan_en_buffer BUFx4_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - scan_en_inverter0 INVx2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - scan_en_inverter1 INVx2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) ( scan_en_inverter0 A ) ;
    - scan_en_buffered ( scan_en_buffer Y ) ( u_stack_gate SE ) ;
    - scan_en_inverted ( scan_en_inverter0 Y ) ( scan_en_inverter1 A ) ( u_queue_gate SE ) ;
    - scan_en_restored ( scan_en_inverter1 Y ) ;
END NETS
END DESIGN
