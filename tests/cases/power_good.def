VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bvhb ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - u_key.beat_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_key.key_pair\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - u_merge_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - clkbuf_0_core_clk BUFx16f_ASAP7_75t_L + PLACED ( 4320 2160 ) FS ;
    - u_key._0412_ AND2x2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - rebuffer17 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - spare_west_0_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - FILLER_0_12 DECAPx1_ASAP7_75t_R + PLACED ( 6480 2160 ) FS ;
    - u_buffer_a.u_bank0.u_macro fakeram7_128x64 + FIXED ( 20000 10000 ) FN ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) ( u_merge_clock_gate.u_icg CLK ) + USE CLOCK ;
    - clock_leaf ( clkbuf_0_core_clk Y ) ( u_key.beat_valid$_SDFF_PP0_ CLK )
      ( u_key.key_pair\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - ing_valid ( PIN ing_valid ) ( u_key._0412_ A ) + USE SIGNAL ;
    - key_term ( u_key._0412_ Y ) ( rebuffer17 A ) + USE SIGNAL ;
    - key_term_buffered ( rebuffer17 Y ) ( u_key.key_pair\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
