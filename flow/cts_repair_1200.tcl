# Clock tree timing repair of the 1,200 MHz grade

# Time the built tree with the placement's constraints
# The port budgets are read again only once the macro clocks are moved and
# buffered, so that their reference pins lie near the mean of the final tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset $::env(MACRO_CLOCK_OFFSET)
set register_mean [mean_clock_arrival core_clk fast]
puts [format "cts: core_clk registers at %.1f ps (fast), macros aimed %.0f ps earlier" $register_mean $offset]

set root [[$block findBTerm core_clk] getNet]
puts "cts: [llength [clock_taps $root]] taps on the core_clk tree"

# Hang each macro clock gate on the tap that clocks its macros the offset ahead
# The SRAMs need 50 ps of hold at every corner. Clocking them ahead of the
# registers that feed them meets it without chains of hold buffers. Taps are
# chosen at the fast corner, where the tree is shortest and so is the offset.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set moved 0
foreach gate $gates {
  set macro_pins [macro_clock_pins [[$gate findITerm GCLK] getNet]]
  if {[llength $macro_pins] == 0} {
    continue
  }
  set gate_name [$gate getName]
  set gate_arrival [pin_arrival [get_pins $gate_name/CLK] core_clk fast]
  set macro_sum 0.0
  foreach iterm $macro_pins {
    set macro_sum [expr {$macro_sum + [pin_arrival [get_pins [[$iterm getInst] getName]/clk] core_clk fast]}]
  }
  set behind [expr {$macro_sum / [llength $macro_pins] - $gate_arrival}]
  set target [expr {$register_mean - $offset - $behind}]

  # Price each tap by its arrival error and by the wire to the gate
  set gate_box [$gate getBBox]
  set best ""
  set best_cost 1e9
  foreach tap [clock_taps $root] {
    lassign $tap net parity driver
    if {$parity != 0} {
      continue
    }
    set arrival [pin_arrival [get_pins [$driver getName]/Y] core_clk fast]
    set box [$driver getBBox]
    set distance [expr {(abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  lassign $best tap_net tap_arrival tap_distance

  # Move the gate's clock pin, then remove tree cells left without loads
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $tap_net
  while {$old_net ne "NULL" && $old_net ne $root && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  puts [format "cts: %s on %s (%.1f ps, %.1f um away), %d macros, %.1f ps behind the gate" \
    $gate_name [$tap_net getName] $tap_arrival $tap_distance [llength $macro_pins] $behind]
  incr moved
}
if {$moved == 0} {
  utl::error FLW 31 "no clock gate drives a macro"
}

# Buffer the macro clock gates on their taps
source [file join [file dirname [info script]] macro_clock_buffers.tcl]

# Delay the fabric tree to the core tree's insertion at FF
# In shift mode both clocks share the tester's edge and every scan port is held
# against both. With the short fabric tree (about 90 ps earlier at FF) each scan
# input needed a chain of hold buffers, which left its functional-mode setup at
# SS within a few ps of the 410 ps budget. Paths between the clocks are bounded
# crossings without hold checks, and the AHB budgets count from the fabric mean.
set fab_net [[$block findBTerm fab_clk] getNet]
set fab_pin [lindex [[$block findBTerm fab_clk] getBPins] 0]
set fab_box [$fab_pin getBBox]
set fab_x [expr {([$fab_box xMin] + [$fab_box xMax]) / 2.0 / $dbu}]
set fab_y [expr {([$fab_box yMin] + [$fab_box yMax]) / 2.0 / $dbu + 1.0}]
set core_fast [mean_clock_arrival core_clk fast]
set added 0
while {[mean_clock_arrival fab_clk fast] < $core_fast - $::env(FABRIC_CLOCK_TOLERANCE_PS)} {
  if {$added >= 20} {
    utl::error FLW 34 "the fabric tree is still early after $added delay buffers"
  }
  insert_buffer -buffer_cell $::env(FABRIC_CLOCK_BUFFER) -net [get_nets [$fab_net getName]] \
    -location [list $fab_x $fab_y] -buffer_name fab_clock_delay -net_name fab_clock_delay_net
  incr added
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: fab_clk delayed by %d buffers, registers at %.1f ps (fast) against core_clk at %.1f ps" \
  $added [mean_clock_arrival fab_clk fast] $core_fast]

# Read the constraints again against the final tree
read_sdc $::env(BVHB_SDC)
set_propagated_clock [all_clocks]

# Report the macro clocks against the registers
estimate_parasitics -placement
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [pin_arrival [get_pins [$inst getName]/clk] core_clk $corner]
      puts [format "cts: %s %s clock %.1f ps, %.1f ps ahead of the registers" $corner [$inst getName] $arrival [expr {$mean - $arrival}]]
    }
  }
}

# Buffer every output port that a register or gate drives directly
# Scan stitching left a few chain ends on their ports without the port buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net
    puts "cts: buffer added at [$bterm getName]"
  }
}

# Add the scan ports' hold checks against the other clock
# Shift mode times every scan port against both clocks, which share the tester's
# waveform there, so each chain's first and last stages must also hold against
# the other clock's arrival. Only minimum delays are added, so no setup check
# of the functional clocks changes.
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS_CORE)} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports $core_scan_inputs]
set_output_delay {*}$fab_outside -min 0 -add_delay [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -min 0 -add_delay [get_ports {scan_out[15]}]

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
source [file join [file dirname [info script]] stage_report.tcl]
report_stage cts
