# Amritsar-BVHB synthesis script for gatesyn
lassign $argv out_dir lib_dir sdc_file threads merge_width thresholds
set rtl_files [lrange $argv 6 end]

set_thread_count $threads

# Read the slow corner, LVT ahead of RVT, then SLVT where given, macros last
foreach threshold $thresholds {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${threshold}_SS_*.lib]]
}
# The derivative bvhb_512 names its own macros in SYNTH_MACROS.
set macros {fakeram7_128x64 fakeram_256x64}
if {[info exists ::env(SYNTH_MACROS)]} {
  set macros $::env(SYNTH_MACROS)
}
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $lib_dir/$macro.lib
}
read_liberty $macro_libs

# Bar fractional drives, flops without a scan twin, scan flops and latches
# Every cell whose drive is not a whole number is barred, the half adder HAxp5
# included, because the kit update removes them all and 35 functions exist
# only at such drives. DFFHQx4 and DFFLQx4 have no scan flop of the same
# function, so the scan swap could not take them.
set_dont_use {*xp* *x?p* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* ICG*}
unset_dont_use ICGx2_ASAP7_75t_L

# Bar SLVT registers, latches and clock gates, which the updated kit removes
if {"SLVT" in $thresholds} {
  set_dont_use -quiet {*DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
}

# Keep registers as written
# The register-level check of sign-off pairs every register of the RTL with
# one of the netlist, so none is joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops -keep_macros

# Keep the units apart
# Logic between units is thin, since unit outputs are registered, and kept
# borders let cells and area be reported by unit and give cell names the path
# of their unit in the flat netlist.
set_keep_hierarchy bvhb_key bvhb_bitonic bvhb_key_buffer bvhb_box_store bvhb_merge bvhb_emitter bvhb_control bvhb_regs

# Read the design, at the RTL's merge width unless one is given
if {$merge_width ne ""} {
  read_rtl -top bvhb -parameter MERGE_WIDTH=$merge_width $rtl_files
} else {
  read_rtl -top bvhb $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the revision tie cells and their nets
# Revision B reads its number from one tie cell a bit, so that a metal-only
# change can renumber it. Released levels have none.
set revision_cells [get_cells -quiet u_regs/u_revision/*]
if {[llength $revision_cells]} {
  puts "synth: keeping [llength $revision_cells] revision tie cells"
  set_dont_touch $revision_cells
  set_dont_touch [get_nets u_regs/revision*]
}

# Synthesize
synthesize -effort medium -stages $out_dir/stages

# Write the netlist
write_netlist -flat -paths $out_dir/bvhb.v
write_register_record -flat $out_dir/registers.tsv

# Report cells, area and timing
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt

# Report the single-cycle loops
set loops [open $out_dir/loops.rpt w]
close $loops
set selector [get_cells u_merge/u_selector.take_b*]
puts "synth: merge head selector"
report_checks -path_count 2 -from $selector -to $selector >> $out_dir/loops.rpt
for {set stage 1} {$stage < 8} {incr stage} {
  set feedback [get_cells -quiet u_merge/g_stage?$stage?.u_stage.feedback*]
  if {![llength $feedback]} break
  puts "synth: insertion stage $stage"
  report_checks -path_count 2 -from $feedback -to $feedback >> $out_dir/loops.rpt
}
set decision [get_cells u_emitter/u_stack.push*]
puts "synth: emitter decision"
report_checks -path_count 2 -from $decision -to [get_cells u_emitter/u_stack.*] >> $out_dir/loops.rpt

# List endpoints that have a path and no constraint
# Endpoints driven by constants only have no start point and are left out.
set untimed {}
foreach pin [concat [all_registers -data_pins] [get_ports -filter "direction == output"]] {
  if {[get_property $pin slack_max] < 1e29} continue
  if {[llength [get_fanin -to $pin -startpoints_only]] == 0} continue
  lappend untimed [get_full_name $pin]
}
set channel [open $out_dir/untimed.txt w]
puts $channel [join $untimed \n]
close $channel
puts "synth: [llength $untimed] untimed endpoints"
