# Amritsar-BVHB func mode constraints, frozen level, slow corner (SS)
# A written file whose reset input delay reads -0.0000, as the timer prints a value just below zero
current_design bvhb
create_clock -name core_clk -period 909.0000 [get_ports {core_clk}]
create_clock -name fab_clk -period 2000.0000 [get_ports {fab_clk}]
set_input_delay -0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -add_delay [get_ports {fab_rst_n}]
