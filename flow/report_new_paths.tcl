# Slack of the paths through the nets that a metal-only change made, at one corner

set corner $::env(NEW_PATHS_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(NEW_PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(NEW_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(NEW_PATHS_SPEF)

# Report the worst setup and hold path through each new net
set nets [get_nets -quiet $::env(NEW_PATHS_PATTERN)]
if {[llength $nets] == 0} {
  utl::error FLW 110 "no net matches $::env(NEW_PATHS_PATTERN)"
}
set table [open $::env(NEW_PATHS_TABLE) w]
puts $table "net\tcorner\tsetup_ps\thold_ps\tsetup_endpoint\thold_endpoint"
set report $::env(NEW_PATHS_REPORT)
file delete $report
set names {}
foreach net $nets {
  lappend names [get_full_name $net]
}
foreach net [lsort $names] {
  set row [list $net $corner]
  set ends {}
  foreach side {max min} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $side -sort_by_slack]
    if {[llength $paths] == 0} {
      utl::error FLW 111 "no [expr {$side eq "max" ? "setup" : "hold"}] path through $net"
    }
    set path [lindex $paths 0]
    lappend row [format %.1f [get_property $path slack]]
    lappend ends [get_full_name [get_property $path endpoint]]
    report_checks -path_delay $side -through [get_nets $net] -fields {fanout cap slew} >> $report
  }
  puts $table [join [concat $row $ends] "\t"]
  puts "new-paths: [join $row { }]"
}
close $table
