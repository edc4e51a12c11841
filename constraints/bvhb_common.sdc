# Amritsar-BVHB constraints of every mode

# Clock uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one timing view for every corner, so their own delays
# get twice the derate of the cells. The block and its revisions use the first
# two macros, and the derivative bvhb_512 the last two.
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
  }
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core reset
# core_rst_n is asynchronous to core_clk and reaches only the first stage of its
# synchronizer, so it gets a bounded delay in place of a clocked budget, and no
# hold check. Its input delay of 0 only gives the timer a start point, and the
# bound covers the whole path from the port.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Fabric reset
# fab_rst_n is bounded like core_rst_n, for the same reason.
set_input_delay {*}[at_mean_arrival fab_clk] 0 [get_ports fab_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Clock domain crossings
# core_clk and fab_clk are asynchronous. Every path between them ends at the
# first stage of a two-flop synchronizer, or at the destination register of the
# status handshake, whose source holds its data until the synchronized request
# has been answered. These paths get a bound of one core_clk period on their
# wire and cell delay, in place of a clock group, so that no crossing is left
# unbounded, and no hold check, since the receiving clock can sample at any
# phase.
set synchronizer_inputs [get_pins -hierarchical *first_stage*/D]
set handshake_inputs [get_pins -hierarchical u_status_handshake*destination_data*/D]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $synchronizer_inputs
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to $synchronizer_inputs
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $handshake_inputs
set_false_path -hold -from [get_clocks core_clk] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks fab_clk] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks core_clk] -to $handshake_inputs
