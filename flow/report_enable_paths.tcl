# Clock gate enable path slack

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENABLES_STAGE).odb $::env(ENABLES_STAGE).sdc
read_spef $::env(RESULTS_DIR)/$::env(ENABLES_STAGE).spef

# Report the worst setup path into each clock gate's enable at the slow corner
# A gate's enable setup adds to the path, so each enable must start at a
# register and keep ENABLES_MARGIN_PS. A path from an input port counts as a
# fault too, since the enables are meant to come from registers.
set margin $::env(ENABLES_MARGIN_PS)
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  puts "enables: no clock gate found"
  exit 1
}
set short 0
set report [open $::env(ENABLES_REPORT) w]
puts $report "gate\tslack_ps\tstartpoint"
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set enable [get_pins $gate_name/ENA]
  set paths [find_timing_paths -path_delay max -scenes slow -to $enable -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "enables: FAIL, no timed path into $gate_name/ENA"
    incr short
    continue
  }
  set path [lindex $paths 0]
  set slack [format "%.1f" [get_property $path slack]]
  set start [get_property $path startpoint]
  set startpoint [get_full_name $start]
  puts $report "$gate_name\t$slack\t$startpoint"
  puts "enables: $gate_name slack $slack ps from $startpoint"
  if {[llength [get_ports -quiet $startpoint]]} {
    puts "enables: FAIL, $gate_name's enable starts at the input port $startpoint"
    incr short
  }
  if {$slack < $margin} {
    puts "enables: FAIL, $gate_name is $slack ps, below the margin of $margin ps"
    incr short
  }
}
close $report
puts "enables: [llength $gates] clock gates, $short below the margin or unread"
if {$short > 0} {
  exit 1
}
