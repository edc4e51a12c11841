module bvhb(core_clk, scan_en, start, done);
  input core_clk;
  input scan_en;
  input start;
  output done;
  wire emit_clock;
  wire group_clock;
  wire macro_clock;
  wire emit_enable;
  wire group_enable;
  wire macro_enable;
  wire [1:0] state;
  wire pair_last;
  wire [2:0] level;
  wire [1:0] read_data;
  ICGx2_ASAP7_75t_L \u_emit_clock_gate.u_icg  (
    .GCLK(emit_clock),
    .CLK(core_clk),
    .ENA(emit_enable),
    .SE(scan_en)
  );
  ICGx2_ASAP7_75t_L \u_emitter.u_stack.g_group[1].u_clock_gate.u_icg  (
    .GCLK(group_clock),
    .CLK(emit_clock),
    .ENA(group_enable),
    .SE(scan_en)
  );
  ICGx2_ASAP7_75t_L \u_buffer_a.u_macro_clock_gate.u_icg  (
    .GCLK(macro_clock),
    .CLK(core_clk),
    .ENA(macro_enable),
    .SE(scan_en)
  );
  AND2x2_ASAP7_75t_R \u_control._10_  (
    .A(start),
    .B(state[0]),
    .Y(emit_enable)
  );
  AND2x2_ASAP7_75t_R \u_emitter._20_  (
    .A(level[0]),
    .B(state[1]),
    .Y(group_enable)
  );
  INVx1_ASAP7_75t_R \u_buffer_a._30_  (
    .A(pair_last),
    .Y(macro_enable)
  );
  DFFHQNx1_ASAP7_75t_R \u_control.state[0]$_DFF_P_  (
    .QN(state[0]),
    .CLK(core_clk),
    .D(start)
  );
  DFFHQNx1_ASAP7_75t_R \u_control.state[1]$_SDFF_PP0_  (
    .QN(state[1]),
    .CLK(core_clk),
    .D(state[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_emitter.u_fetch.pair_last$_DFF_P_  (
    .QN(pair_last),
    .CLK(emit_clock),
    .D(state[1])
  );
  DFFHQNx1_ASAP7_75t_R \u_emitter.u_stack.stack_level[4]$_DFF_P_  (
    .QN(level[0]),
    .CLK(group_clock),
    .D(pair_last)
  );
  DFFHQNx1_ASAP7_75t_R \u_emitter.u_stack.stack_level[5]$_DFF_P_  (
    .QN(level[1]),
    .CLK(group_clock),
    .D(level[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_emitter.u_stack.stack_level[6]$_DFF_P_  (
    .QN(level[2]),
    .CLK(group_clock),
    .D(level[1])
  );
  fakeram7_128x64 \u_buffer_a.u_bank0.u_macro  (
    .clk(macro_clock),
    .rd_out({ read_data[1], read_data[0] }),
    .ce_in(start),
    .we_in(1'b0)
  );
  BUFx2_ASAP7_75t_R \u_control._40_  (
    .A(level[2]),
    .Y(done)
  );
endmodule
