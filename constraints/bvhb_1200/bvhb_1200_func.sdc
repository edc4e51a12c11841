# Amritsar-BVHB 1,200 MHz grade functional mode

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 833 [get_ports core_clk]

# Fabric clock
create_clock -name fab_clk -period 2000 [get_ports fab_clk]

# Add environment, resets, crossings and port budgets
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir bvhb_1200_common.sdc]
source [file join $constraints_dir bvhb_1200_ports.sdc]

# Scan enable, held at 0 above
set_input_delay {*}$core_outside -max 410 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
