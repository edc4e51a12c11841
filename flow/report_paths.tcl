# Worst paths of a stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc

# Take extracted wires after routing, estimated ones before
if {[string match "6_*" $::env(PATHS_STAGE)]} {
  read_spef $::env(RESULTS_DIR)/$::env(PATHS_STAGE).spef
} else {
  estimate_parasitics -placement
}

# List the ten worst endpoints for setup at the slow corner and hold at the fast one
set report [open $::env(PATHS_REPORT) w]
puts $report "check\tcorner\tslack_ps\tstartpoint\tendpoint"
foreach {check delay scene} {setup max slow hold min fast} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
    -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "paths: no $check path at the $scene corner"
    close $report
    exit 1
  }
  foreach path [lrange [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 9] {
    set found [lindex $path 1]
    set slack [format "%.1f" [get_property $found slack]]
    set startpoint [get_full_name [get_property $found startpoint]]
    set endpoint [get_full_name [get_property $found endpoint]]
    puts $report "$check\t$scene\t$slack\t$startpoint\t$endpoint"
    puts "paths: $check $scene $slack ps ($startpoint to $endpoint)"
  }
}
close $report
