set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(start)" {1e+06 0.5}
set "::so::activity(clkbuf_0_core_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_core_clk.Y)" {2e+09 0.5}
set "::so::activity(u_emit_clock_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_emit_clock_gate.u_icg.ENA)" {1e+06 0.5}
set "::so::activity(u_emit_clock_gate.u_icg.GCLK)" {1e+09 0.25}
set "::so::activity(u_emitter.u_stack.g_group\[1\].u_clock_gate.u_icg.CLK)" {1e+09 0.25}
set "::so::activity(u_emitter.u_stack.g_group\[1\].u_clock_gate.u_icg.ENA)" {2e+06 0.25}
set "::so::activity(u_emitter.u_stack.g_group\[1\].u_clock_gate.u_icg.GCLK)" {2.5e+08 0.0625}
set "::so::activity(clkbuf_0_group_clock.A)" {2.5e+08 0.0625}
set "::so::activity(u_buffer_a.u_macro_clock_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_buffer_a.u_macro_clock_gate.u_icg.GCLK)" {5e+08 0.125}
set "::so::activity(u_emitter.u_stack.stack_level\[4\]\$_DFF_P_.QN)" {3e+06 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
