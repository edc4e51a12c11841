# Setup endpoints by path class

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASSES_ODB)

# Read the grade's constraints, against the built tree after routing
# Port budgets count from the mean register arrival, so a routed database must
# count as built. A placed one has no tree and is timed with ideal clocks.
if {$::env(CLASSES_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(CLASSES_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CLASSES_SPEF)
} else {
  read_sdc $::env(CLASSES_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Name the class of a path from its start and end pins
# The first rule that matches wins, so the narrow classes come first.
proc path_class {start end} {
  set start_cell [regsub {/[^/]*$} $start ""]
  set end_cell [regsub {/[^/]*$} $end ""]
  set end_pin [regsub {^.*/} $end ""]
  if {[string match scan_* $start] || $end_pin in {SI SE}} {
    return "scan"
  }
  if {[string first / $end] >= 0 && [string match ICG* [get_property [get_cells $end_cell] ref_name]]} {
    return "clock-gate enable"
  }
  if {[string first / $start] < 0} {
    return "input port"
  }
  if {[string first / $end] < 0} {
    return "output port"
  }
  if {[string match *u_macro $start_cell]} {
    return "SRAM read"
  }
  if {[string match *u_macro $end_cell]} {
    return "SRAM write"
  }
  if {[string match u_merge.u_selector.* $start_cell] && [string match u_merge.u_selector.* $end_cell]} {
    return "head selector"
  }
  if {[regexp {^u_merge\.g_stage\[(\d+)\]\.u_stage\.feedback} $start_cell -> stage]} {
    if {[string match "u_merge.g_stage\\\[$stage\\\].u_stage.feedback*" $end_cell]} {
      return "insertion stage $stage loop"
    }
    if {[string match "u_merge.g_stage\\\[$stage\\\].u_stage.out_data*" $end_cell]} {
      return "insertion stage $stage output"
    }
  }
  if {[string match u_bitonic.stage_second* $start_cell]} {
    return "bitonic run word"
  }
  if {[string match u_emitter.u_stack.push* $end_cell] && [string match u_emitter.u_stack.* $start_cell]} {
    return "emitter push or pop"
  }
  if {[regexp {^(u_[a-z_]+)} $end_cell -> unit]} {
    return "other, ends in $unit"
  }
  return "other"
}

# Collect every failing endpoint of each check
set report [open $::env(CLASSES_REPORT) w]
puts $report "check\tclass\tendpoints\tworst_ps\ttns_ps\tworst_startpoint\tworst_endpoint"
foreach {check delay scene} {setup max slow hold min fast} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -sort_by_slack \
    -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "classes: $check at $scene, [llength $paths] failing endpoints"
  set count [dict create]
  set worst [dict create]
  set total [dict create]
  set example [dict create]
  foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class [path_class $start $end]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set example $class [list $start $end]
    }
    dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0.0) + $slack}]
  }
  foreach class [lsort [dict keys $count]] {
    lassign [dict get $example $class] start end
    set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%s\t%s" $check $class [dict get $count $class] \
      [dict get $worst $class] [dict get $total $class] $start $end]
    puts $report $line
    puts "classes: $line"
  }
}
close $report

# Report the worst setup path of each named class, failing or not
# Each class is given by its start and end cells, so a class whose endpoints fail
# through other paths still shows its own margin.
set named [list [list "head selector" [get_cells u_merge.u_selector.*] [get_cells u_merge.u_selector.*]]]
for {set stage 1} {$stage < 8} {incr stage} {
  set feedback [get_cells "u_merge.g_stage?${stage}?.u_stage.feedback*"]
  lappend named [list "insertion stage $stage loop" $feedback $feedback]
  lappend named [list "insertion stage $stage output" $feedback [get_cells "u_merge.g_stage?${stage}?.u_stage.out_data*"]]
}
set macros [get_cells *.u_macro]
set gates [get_cells -filter "ref_name =~ ICG*" *]
lappend named [list "bitonic run word" [get_cells u_bitonic.stage_second*] [all_registers]]
lappend named [list "SRAM read" $macros [all_registers]]
lappend named [list "SRAM write" [all_registers] $macros]
lappend named [list "emitter push or pop" [get_cells u_emitter.u_stack.*] [get_cells u_emitter.u_stack.push*]]
lappend named [list "clock-gate enable" [all_registers] $gates]
lappend named [list "input port" [all_inputs -no_clocks] [all_registers]]
lappend named [list "output port" [all_registers] [all_outputs]]
set worst_file [open [file rootname $::env(CLASSES_REPORT)]_worst.tsv w]
puts $worst_file "class\tworst_ps\tstartpoint\tendpoint"
foreach entry $named {
  lassign $entry name from to
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "classes: FAIL, no cells for $name"
    exit 1
  }
  set paths [find_timing_paths -path_delay max -scenes slow -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "classes: FAIL, no timed path in $name"
    exit 1
  }
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
  set line [format "%s\t%.1f\t%s\t%s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $worst_file $line
  puts "classes: worst $line"
}
close $worst_file

# Report the worst path of each class in full
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
