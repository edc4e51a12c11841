VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bvhb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 16 ;
    - u_emit_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - u_buffer_a.u_macro_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 5000 15000 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 15000 5000 ) N ;
    - clkbuf_1_0_core_clk BUFx2_ASAP7_75t_R + PLACED ( 10000 5000 ) N ;
    - clkbuf_0_emit_clock BUFx2_ASAP7_75t_R + PLACED ( 25000 10000 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + PLACED ( 18000 9000 ) N ;
    - u_control._10_ AND2x2_ASAP7_75t_R + PLACED ( 17000 9000 ) N ;
    - u_buffer_a._30_ INVx1_ASAP7_75t_R + PLACED ( 4000 15000 ) N ;
    - u_control.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9000 4000 ) N ;
    - u_control.state\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 11000 4000 ) N ;
    - spare_0_dff_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 3000 ) N ;
    - u_emitter.u_fetch.pair_last$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 26000 11000 ) N ;
    - u_emitter.u_stack.stack_level\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 33000 11000 ) N ;
    - u_emitter.u_stack.stack_level\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 34000 11000 ) N ;
    - u_emitter.u_stack.stack_level\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 35000 11000 ) N ;
    - u_buffer_a.u_bank0.u_macro fakeram7_128x64 + FIXED ( 1000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 15000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 16000 0 ) N ;
    - start + NET start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( 0 -12 ) ( 24 12 )
        + PLACED ( 0 9000 ) N ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -24 -12 ) ( 0 12 )
        + PLACED ( 40000 9000 ) N ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_emit_clock_gate.u_icg CLK )
      ( u_buffer_a.u_macro_clock_gate.u_icg CLK ) ( clkbuf_1_0_core_clk A ) + USE CLOCK ;
    - clknet_1_0_core_clk ( clkbuf_1_0_core_clk Y ) ( u_control.state\[0\]$_DFF_P_ CLK )
      ( u_control.state\[1\]$_SDFF_PP0_ CLK ) ( spare_0_dff_0 CLK ) + USE CLOCK ;
    - emit_clock ( u_emit_clock_gate.u_icg GCLK ) ( clkbuf_0_emit_clock A ) + USE CLOCK ;
    - clknet_0_emit_clock ( clkbuf_0_emit_clock Y ) ( u_emitter.u_fetch.pair_last$_DFFE_PP_ CLK )
      ( u_emitter.u_stack.stack_level\[4\]$_DFF_P_ CLK ) ( u_emitter.u_stack.stack_level\[5\]$_DFF_P_ CLK )
      ( u_emitter.u_stack.stack_level\[6\]$_DFF_P_ CLK ) + USE CLOCK ;
    - macro_clock ( u_buffer_a.u_macro_clock_gate.u_icg GCLK ) ( u_buffer_a.u_bank0.u_macro clk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_emit_clock_gate.u_icg SE ) ( u_buffer_a.u_macro_clock_gate.u_icg SE ) + USE SIGNAL ;
    - start ( PIN start ) ( u_control._10_ A ) ( u_control.state\[0\]$_DFF_P_ D ) ( u_buffer_a.u_bank0.u_macro ce_in ) + USE SIGNAL ;
    - emit_enable ( u_control._10_ Y ) ( load_slew1 A ) + USE SIGNAL ;
    - net1 ( load_slew1 Y ) ( u_emit_clock_gate.u_icg ENA ) + USE SIGNAL ;
    - macro_enable ( u_buffer_a._30_ Y ) ( u_buffer_a.u_macro_clock_gate.u_icg ENA ) + USE SIGNAL ;
    - pair_last ( u_emitter.u_fetch.pair_last$_DFFE_PP_ QN ) ( u_buffer_a._30_ A ) ( u_emitter.u_stack.stack_level\[4\]$_DFF_P_ D ) + USE SIGNAL ;
    - done ( PIN done ) ( u_emitter.u_stack.stack_level\[6\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
