# Amritsar-BVHB 1,200 MHz grade scan shift mode

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Shift clocks
# Both clocks come from the tester at 100 MHz with the same waveform.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# Add environment, resets and crossings
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir bvhb_1200_common.sdc]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Core clock ports
set core_inputs [get_ports {ing_valid ing_last ing_single ing_box[*]}]
set core_outputs [get_ports {ing_ready node_valid node_last node_data[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric clock ports
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 4000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 4000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Scan chain ports
# Chains of both clocks share the scan ports' field, and in this mode both
# clocks have one waveform, so each scan port carries a delay on both clocks.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$fab_outside -max 4000 -add_delay $scan_inputs
set_input_delay {*}$fab_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 4000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$fab_outside -max 4000 -add_delay $scan_outputs
set_output_delay {*}$fab_outside -min 0 -add_delay $scan_outputs
