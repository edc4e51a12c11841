# Amritsar-BVHB 1,200 MHz grade flow constraints

# Core clock
create_clock -name core_clk -period 833 [get_ports core_clk]

# Fabric clock
create_clock -name fab_clk -period 2000 [get_ports fab_clk]

# Add environment, resets, crossings and port budgets
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir bvhb_1200_common.sdc]
source [file join $constraints_dir bvhb_1200_ports.sdc]

# Scan enable, left free for the flow
# scan_en reaches registers and clock gates of both clocks, so it carries a
# delay on each. A path that starts on one clock's delay and ends at a register
# of the other is false, because the same port delay is also given on the
# capturing clock, where that path is timed.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 410 $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
set_input_delay {*}$fab_outside -max 410 -add_delay $scan_enable
set_input_delay {*}$fab_outside -min 0 -add_delay $scan_enable
set_false_path -from [get_clocks core_clk] -through $scan_enable -to [get_clocks fab_clk]
set_false_path -from [get_clocks fab_clk] -through $scan_enable -to [get_clocks core_clk]
