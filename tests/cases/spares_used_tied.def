# The change of spares_used.def with the used emitter NAND2 still on its group's tie-low, its output driving u_flop1 D
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 228960 115560 ) ;
COMPONENTS 31 ;
    - u_buffer_a.u_bank0.u_macro fakeram7_128x64 + FIXED ( 36000 20000 ) FN ;
    - u_buffer_b.u_bank0.u_macro fakeram7_128x64 + FIXED ( 132000 20000 ) N ;
    - u_box_store.u_bank0.u_macro fakeram_256x64 + FIXED ( 150500 20000 ) FN ;
    - u_box_store.u_bank2.u_macro fakeram_256x64 + FIXED ( 206500 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 5400 ) N ;
    - u_inv0 INVx2_ASAP7_75t_R + PLACED ( 12960 5400 ) N ;
    - u_clock_root BUFx4_ASAP7_75t_R + PLACED ( 90018 1350 ) N ;
    - u_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 91044 1350 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 92016 1350 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 149580 80190 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 185004 5400 ) N ;
    - u_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 225018 5400 ) N ;
    - spare_west_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 20034 80190 ) N ;
    - spare_west_0_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 20358 80190 ) N ;
    - spare_west_0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 20682 80190 ) N ;
    - spare_west_0_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 21060 80190 ) N ;
    - spare_west_0_dff_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 80460 ) FS ;
    - spare_merge_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 100008 80190 ) N ;
    - spare_merge_0_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 100332 80190 ) N ;
    - spare_merge_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 100656 80190 ) N ;
    - spare_merge_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 101034 80190 ) N ;
    - spare_merge_0_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 100008 80460 ) FS ;
    - spare_emitter_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 185004 80190 ) N ;
    - spare_emitter_0_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 185328 80190 ) N ;
    - spare_emitter_0_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 185652 80190 ) N ;
    - spare_emitter_0_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 186246 80190 ) N ;
    - spare_emitter_0_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 185004 80460 ) FS ;
    - spare_emitter_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 186300 80460 ) FS ;
    - spare_emitter_0_dff_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 186732 80460 ) FS ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -18 -70 ) ( 18 70 ) + PLACED ( 114480 70 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -18 -70 ) ( 18 70 ) + PLACED ( 116640 70 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -18 -70 ) ( 18 70 ) + PLACED ( 118800 70 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -18 -70 ) ( 18 70 ) + PLACED ( 120960 70 ) N ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -70 -18 ) ( 70 18 ) + PLACED ( 70 57600 ) N ;
    - node_valid + NET node_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -70 -18 ) ( 70 18 ) + PLACED ( 228890 57600 ) N ;
END PINS
NETS 18 ;
    - core_clk ( PIN core_clk ) ( u_clock_root A ) + USE CLOCK ;
    - clock_root ( u_clock_root Y ) ( u_clock_gate CLK ) ( u_flop0 CLK ) + USE CLOCK ;
    - clock_gated ( u_clock_gate GCLK ) ( u_flop1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_flop0 SE ) ( u_flop1 SE ) ( u_clock_gate SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
    - chain_1 ( u_flop0 QN ) ( u_flop1 SI ) ( u_inv0 A ) + USE SIGNAL ;
    - chain_end ( u_flop1 QN ) ( PIN scan_out[0] ) ( u_nand0 A ) ( u_nor0 A ) ( spare_emitter_0_oai22_0 A2 ) + USE SIGNAL ;
    - ing_valid ( PIN ing_valid ) ( u_flop0 D ) ( u_nand0 B ) ( u_nor0 B ) ( spare_emitter_0_oai22_0 A1 ) + USE SIGNAL ;
    - data_1 ( u_inv0 Y ) + USE SIGNAL ;
    - data_1_spare ( spare_emitter_0_nand2_0 Y ) ( u_flop1 D ) + USE SIGNAL ;
    - enable ( u_nand0 Y ) ( u_clock_gate ENA ) + USE SIGNAL ;
    - node_valid_old ( u_nor0 Y ) + USE SIGNAL ;
    - node_valid ( spare_emitter_0_oai22_0 Y ) ( PIN node_valid ) + USE SIGNAL ;
    - spare_west_0_low ( spare_west_0_tie_low L ) ( spare_west_0_nor2_0 A ) ( spare_west_0_nor2_0 B )
      ( spare_west_0_buf_0 A ) ( spare_west_0_dff_0 D ) ( spare_west_0_dff_0 CLK ) + USE SIGNAL ;
    - spare_merge_0_low ( spare_merge_0_tie_low L ) ( spare_merge_0_nand2_0 A ) ( spare_merge_0_nand2_0 B )
      ( spare_merge_0_inv_0 A ) ( spare_merge_0_dff_0 D ) ( spare_merge_0_dff_0 SI ) ( spare_merge_0_dff_0 SE )
      ( spare_merge_0_dff_0 CLK ) + USE SIGNAL ;
    - spare_merge_0_nand2_0_y ( spare_merge_0_nand2_0 Y ) + USE SIGNAL ;
    - spare_emitter_0_low ( spare_emitter_0_tie_low L ) ( spare_emitter_0_aoi22_0 A1 ) ( spare_emitter_0_aoi22_0 A2 )
      ( spare_emitter_0_aoi22_0 B1 ) ( spare_emitter_0_aoi22_0 B2 ) ( spare_emitter_0_oai22_0 B2 )
      ( spare_emitter_0_xor2_0 A ) ( spare_emitter_0_xor2_0 B ) ( spare_emitter_0_dff_0 D ) ( spare_emitter_0_dff_0 CLK )
      ( spare_emitter_0_nand2_0 A ) ( spare_emitter_0_nand2_0 B ) + USE SIGNAL ;
    - spare_emitter_0_high ( spare_emitter_0_tie_high H ) ( spare_emitter_0_oai22_0 B1 ) + USE SIGNAL ;
END NETS
END DESIGN
