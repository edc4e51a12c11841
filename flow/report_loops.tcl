# Single-cycle loop slack

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LOOPS_STAGE).odb $::env(LOOPS_STAGE).sdc

# Take extracted wires after routing, estimated ones before
if {[string match "6_*" $::env(LOOPS_STAGE)]} {
  read_spef $::env(RESULTS_DIR)/$::env(LOOPS_STAGE).spef
} elseif {[string match "3_*" $::env(LOOPS_STAGE)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Name each loop by its registers
set merge_width $::env(LOOPS_MERGE_WIDTH)
set loops [list [list "merge head selector registers" "u_merge.u_selector.*" "u_merge.u_selector.*"]]
for {set stage 1} {$stage < $merge_width} {incr stage} {
  set pattern "u_merge.g_stage?${stage}?.u_stage.feedback*"
  lappend loops [list "insertion stage $stage" $pattern $pattern]
}
lappend loops [list "emitter push decision" "u_emitter.u_stack.*" "u_emitter.u_stack.push*"]

# Add each insertion stage's output path, which is no loop but shares the stage's compares
# The data copy of the feedback record drives the W compares and 3-input multiplexers into
# out_data, so the kit update's added capacitance hits it as hard as the loop.
for {set stage 1} {$stage < $merge_width} {incr stage} {
  set stage_cells "u_merge.g_stage?${stage}?.u_stage"
  lappend loops [list "insertion stage $stage output" "$stage_cells.feedback*" "$stage_cells.out_data*"]
}

# Report the worst setup path of each loop at the slow corner
# A loop below LOOPS_MARGIN_PS, where given, fails the report, because the kit update
# must close on the same placement.
set margin ""
if {[info exists ::env(LOOPS_MARGIN_PS)]} {
  set margin $::env(LOOPS_MARGIN_PS)
}
set short 0
set report [open $::env(LOOPS_REPORT) w]
puts $report "loop\tslack_ps\tstartpoint\tendpoint"
foreach loop $loops {
  lassign $loop name from_pattern to_pattern
  set from_cells [get_cells $from_pattern]
  set to_cells [get_cells $to_pattern]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    puts "loops: no registers match $name"
    close $report
    exit 1
  }
  set paths [find_timing_paths -path_delay max -scenes slow -from $from_cells -to $to_cells -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "loops: no timed path in $name"
    close $report
    exit 1
  }
  set path [lindex $paths 0]
  set slack [format "%.1f" [get_property $path slack]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report "$name\t$slack\t$startpoint\t$endpoint"
  puts "loops: $name slack $slack ps ($startpoint to $endpoint)"
  if {$margin ne "" && $slack < $margin} {
    puts "loops: FAIL, $name is $slack ps, below the margin of $margin ps"
    incr short
  }
}
close $report
if {$short > 0} {
  exit 1
}
