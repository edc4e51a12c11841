# Block hand-off views

set step $::env(VIEWS_STEP)

# Load the routed block from its DEF
proc load_block {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(VIEWS_DEF)
}

# Read the libraries of one corner, named by the flow's variables
proc read_corner_libraries {} {
  foreach variable $::env(VIEWS_LIB_VARIABLES) {
    foreach library $::env($variable) {
      read_liberty $library
    }
  }
}

# Stop on a cell with signal pins and no timing view
# Such a cell would leave its paths untimed without an error.
proc check_linked {corner} {
  set missing {}
  set checked {}
  set timed 0
  foreach inst [[[[ord::get_db] getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $checked $name]} {
      continue
    }
    dict set checked $name 1
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins} {
      incr timed
      if {[catch {get_lib_cells */$name} cells] || [llength $cells] == 0} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing]} {
    puts "views: FAIL, $corner libraries have no timing view of [llength $missing] masters ([lrange $missing 0 4])"
    exit 1
  }
  puts "views: $corner libraries cover all $timed masters with signal pins"
}

# Return a register's rising clock arrival, midway between early and late, or nothing
proc register_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Abstract
if {$step eq "lef"} {
  load_block
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)
  puts "views: wrote the abstract $::env(VIEWS_OUTPUT)"
  exit
}

# Netlist without physical cells
if {$step eq "netlist"} {
  load_block
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $::env(VIEWS_OUTPUT)
  puts "views: wrote the netlist $::env(VIEWS_OUTPUT)"
  exit
}

# Parasitics of one corner
if {$step eq "spef"} {
  load_block
  define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $::env(VIEWS_OUTPUT)
  puts "views: wrote the $::env(VIEWS_CORNER) parasitics $::env(VIEWS_OUTPUT) with $::env(VIEWS_RCX_RULES)"
  exit
}

# Timing view of one corner
# Each corner gets a session of its own. With several corners loaded, every
# view takes the slow corner's clock-to-output, which hides hold misses at the
# cluster top. The SDC has no set_driving_cell, because the model would count
# the clock port's driver into every arc. The constraints come before the
# parasitics, because a port load set after read_spef is timed wrongly.
if {$step eq "liberty"} {
  set corner $::env(VIEWS_CORNER)
  read_corner_libraries
  load_block
  check_linked $corner
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)
  set_propagated_clock [all_clocks]

  write_timing_model -library_name bvhb_$corner -cell_name bvhb $::env(VIEWS_OUTPUT)
  puts "views: wrote the $corner timing view $::env(VIEWS_OUTPUT)"
  exit
}

# Constraints of one mode at one corner, written by the timer
# Only that corner is loaded, so that the reference register of the port
# budgets is the one nearest the mean arrival at this corner, as the block's own
# constraints choose it when they are timed there. A register chosen for all
# corners at once lay 3.8 ps from the slow mean on the 1,200 MHz grade. The
# parasitics are read before the constraints, because the reference is chosen
# as they are read, and again after them, because a port load set after
# read_spef is timed wrongly.
if {$step eq "sdc"} {
  set corner $::env(VIEWS_CORNER)
  set mode $::env(VIEWS_MODE)
  set corner_name [dict get {slow SS typical TT fast FF} $corner]
  read_corner_libraries
  load_block
  check_linked $corner
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)

  write_sdc $::env(VIEWS_OUTPUT).timer
  set timer_file [open $::env(VIEWS_OUTPUT).timer]
  set lines [split [string trimright [read $timer_file] "\n"] "\n"]
  close $timer_file
  file delete $::env(VIEWS_OUTPUT).timer

  # Drop the writer's own heading, which names the session's library files
  set first [lsearch -regexp $lines {^[^#]}]
  if {$first < 0} {
    puts "views: FAIL, write_sdc wrote no command for $::env(VIEWS_SDC)"
    exit 1
  }
  set lines [lrange $lines $first end]

  # Leave the library of each port driver to the reader
  set lines [lmap line $lines {regsub {^(set_driving_cell) -library \S+ } $line {\1 }}]

  # Write every negative zero as 0, since the timer prints a value just below zero as -0.0000
  set lines [lmap line $lines {regsub -all {(^|[\s{"\[])-0(?:\.0*)?(?=$|[\s}"\]])} $line {\10}}]

  # List the reference register of each clock
  set references {}
  foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        puts "views: FAIL, $clock has two reference registers, [dict get $references $clock] and $pin"
        exit 1
      }
      dict set references $clock $pin
    }
  }
  if {[dict size $references] == 0} {
    puts "views: FAIL, no port delay with a reference pin in the written $mode constraints"
    exit 1
  }

  # Measure each reference against the mean and the spread of its clock
  set rows {}
  set spreads {}
  foreach clock [lsort [dict keys $references]] {
    set reference [dict get $references $clock]
    set mean [mean_clock_arrival $clock]
    set arrival [register_arrival [get_pins $reference] $clock]
    if {$arrival eq ""} {
      puts "views: FAIL, no rising $clock arrival at the reference register $reference"
      exit 1
    }
    set earliest {}
    set latest {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
      }
      set time [register_arrival $pin $clock]
      if {$time eq ""} {
        continue
      }
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
      }
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
      }
    }
    # Round the offset before it is printed, so that it never reads -0.0
    set offset [expr {round(($arrival - $mean) * 10) / 10.0}]
    lappend rows [format "#   %-9s %8.1f %8.1f %6.1f  %s" $clock $mean $arrival $offset $reference]
    lappend spreads [format "#   %-9s earliest %8.1f  %s" $clock {*}$earliest]
    lappend spreads [format "#   %-9s latest   %8.1f  %s" $clock {*}$latest]
    puts [format "views: %s %s %s mean register arrival %.1f ps, reference %s at %.1f ps (%+.1f ps), registers from %.1f to %.1f ps" \
      $mode $corner_name $clock $mean $reference $arrival $offset [lindex $earliest 0] [lindex $latest 0]]
  }

  set output [open $::env(VIEWS_OUTPUT) w]
  puts $output "# Amritsar-BVHB $mode mode constraints, $::env(VIEWS_LEVEL) level, $corner corner ($corner_name)"
  puts $output "# Generated by make views (flow/views.tcl, write_sdc) from the routed block and its own constraints"
  puts $output "#"
  puts $output "# This file holds for the $corner corner ($corner_name) only. Time each corner"
  puts $output "# with the file written for it (bvhb_${mode}_slow.sdc, bvhb_${mode}_typical.sdc,"
  puts $output "# bvhb_${mode}_fast.sdc), because the reference registers differ between them."
  puts $output "#"
  puts $output "# Port budgets count from the clock arrival at the register given with"
  puts $output "# -reference_pin. Of the registers that the timer clocks in this mode, it"
  puts $output "# is the one nearest their mean arrival at this corner. Arrivals in ps on"
  puts $output "# the block's extracted parasitics at $corner_name:"
  puts $output [format "#   %-9s %8s %8s %6s  %s" clock mean register offset "reference register"]
  foreach row $rows {
    puts $output $row
  }
  puts $output "# Register arrivals of each clock at $corner_name span:"
  foreach row $spreads {
    puts $output $row
  }
  puts $output "#"
  puts $output "# The clock crossings end at the first stage of a two-flop synchronizer or"
  puts $output "# at the destination register of the status handshake, and the resets at"
  puts $output "# the first stage of their synchronizers. Each of these paths is bounded by"
  puts $output "# set_max_delay -ignore_clock_latency and has no hold check, because the"
  puts $output "# receiving clock can sample at any phase. Case analysis sets scan_en."
  puts $output ""
  puts $output [join $lines "\n"]
  close $output
  puts "views: wrote the $mode constraints at $corner_name $::env(VIEWS_OUTPUT) with [dict size $references] reference registers"
  exit
}

# Read-back checks
# check_abstract and check_block run in openroad, and check_model in sta,
# because openroad links no cell without a LEF. check_sdc runs in sta on the
# written files and in openroad, with the LEFs, on the block's own constraints.
set failures 0
proc fail {message} {
  global failures
  puts "views: FAIL, $message"
  incr failures
}

# Read the pin order
proc read_pin_order {} {
  set pins_file [open $::env(VIEWS_PINS)]
  set pins {}
  foreach line [split [read $pins_file] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
      continue
    }
    lassign [split $line ","] pin direction
    dict set pins $pin $direction
  }
  close $pins_file
  return $pins
}

# Compare two pin lists by name
proc compare_pins {what left_name left right_name right} {
  set only_left {}
  foreach pin $left {
    if {$pin ni $right} {
      lappend only_left $pin
    }
  }
  set only_right {}
  foreach pin $right {
    if {$pin ni $left} {
      lappend only_right $pin
    }
  }
  if {[llength $only_left] || [llength $only_right]} {
    fail "$what pins differ: [llength $only_left] only in the $left_name ([lrange $only_left 0 4]), [llength $only_right] only in the $right_name ([lrange $only_right 0 4])"
  }
}

# Sample ports, each with its clock
set sample_outputs {node_valid core_clk node_data[0] core_clk ing_ready core_clk ahb_hreadyout fab_clk ahb_hrdata[0] fab_clk}
set sample_inputs {ing_valid core_clk ing_box[0] core_clk ahb_hsel fab_clk}

# Each output port is loaded as sign-off loads it.
set port_load 10

# Set zero port delays on the sample ports
# Clock uncertainty is left out, so each figure is the period less the slack.
proc constrain_samples {} {
  foreach {port clock} $::sample_outputs {
    set_load $::port_load [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $::sample_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  set_clock_uncertainty 0 [all_clocks]
}

# Time clock-to-output and setup of the sample ports, and write them to VIEWS_RESULT
# A path end lasts only until the next search, so each is read at once.
proc time_samples {corner} {
  set rows {}
  foreach {port clock} $::sample_outputs {
    foreach transition {rise fall} {
      set ends [find_timing_paths -path_delay max -from [get_clocks $clock] -${transition}_to [get_ports $port]]
      if {[llength $ends] == 0} {
        fail "$corner times no path from $clock to $port ($transition)"
        continue
      }
      set value [expr {[get_property [get_clocks $clock] period] - [get_property [lindex $ends 0] slack]}]
      lappend rows [list $port clock_to_output $transition $value]
    }
  }
  foreach {port clock} $::sample_inputs {
    foreach transition {rise fall} {
      set ends [find_timing_paths -path_delay max -${transition}_from [get_ports $port] -to [get_clocks $clock]]
      if {[llength $ends] == 0} {
        fail "$corner times no path from $port ($transition) to $clock"
        continue
      }
      set value [expr {[get_property [get_clocks $clock] period] - [get_property [lindex $ends 0] slack]}]
      lappend rows [list $port setup $transition $value]
    }
  }
  set result [open $::env(VIEWS_RESULT) w]
  puts $result "port\tfigure\ttransition\tps"
  foreach row $rows {
    lassign $row port figure transition value
    puts $result [format "%s\t%s\t%s\t%.2f" $port $figure $transition $value]
    puts [format "views: %s %s %s %s %.2f ps" $corner $port $transition $figure $value]
  }
  close $result
}

# Abstract against the DEF and the pin order
if {$step eq "check_abstract"} {
  set def_file [open $::env(VIEWS_DEF)]
  set def_head [read $def_file 100000]
  close $def_file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_head -> def_units]
      || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_head -> x1 y1 x2 y2]} {
    puts "views: FAIL, no UNITS or DIEAREA in $::env(VIEWS_DEF)"
    exit 1
  }
  set die_width [expr {($x2 - $x1) / double($def_units)}]
  set die_height [expr {($y2 - $y1) / double($def_units)}]

  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $::env(VIEWS_LEF)
  set master [[ord::get_db] findMaster bvhb]
  if {$master eq "NULL"} {
    puts "views: FAIL, $::env(VIEWS_LEF) has no macro bvhb"
    exit 1
  }
  set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
  set lef_width [expr {[$master getWidth] / double($lef_units)}]
  set lef_height [expr {[$master getHeight] / double($lef_units)}]
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins [$mterm getName]
    }
  }
  puts [format "views: LEF %.3f x %.3f um, %d signal pins, %d supply pins (%s)" \
    $lef_width $lef_height [llength $signal_pins] [llength $supply_pins] [join $supply_pins " "]]
  if {abs($lef_width - $die_width) > 0.001 || abs($lef_height - $die_height) > 0.001} {
    fail [format "LEF size %.3f x %.3f um, die %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]
  }
  if {[llength $supply_pins] == 0} {
    fail "LEF has no supply pins"
  }
  compare_pins "LEF and pin order" "pin order" [dict keys [read_pin_order]] LEF $signal_pins

  if {$failures} {
    puts "views: FAIL, abstract with $failures problems"
    exit 1
  }
  puts "views: abstract PASS"
  exit
}

# Routed block at one corner, as sign-off times it
if {$step eq "check_block"} {
  set corner $::env(VIEWS_CORNER)
  read_corner_libraries
  load_block
  check_linked $corner
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  constrain_samples
  read_spef $::env(VIEWS_SPEF)
  set_propagated_clock [all_clocks]
  time_samples $corner

  # List the ports with a path to or from an SRAM macro
  # The macros have one timing view for every corner, so these ports' arcs are estimates.
  set macros {}
  foreach master $::env(VIEWS_MACROS) {
    set macros [concat $macros [get_cells -filter "ref_name == $master" *]]
  }
  if {[llength $macros] == 0} {
    puts "views: FAIL, no instance of the SRAM macros $::env(VIEWS_MACROS)"
    exit 1
  }
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  set macro_ports {}
  foreach pin [concat [get_fanin -to $macro_inputs -startpoints_only -flat] \
                 [get_fanout -from $macro_outputs -endpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] && $name ni {core_clk fab_clk}} {
      dict set macro_ports $name 1
    }
  }
  puts "views: $corner [llength $macros] SRAM macros, [dict size $macro_ports] ports other than the clocks with a path to or from one ([lrange [lsort [dict keys $macro_ports]] 0 9])"

  if {$failures} {
    puts "views: FAIL, $corner block with $failures problems"
    exit 1
  }
  puts "views: $corner block PASS"
  exit
}

# Timing view of one corner in a wrapper of its own
# Every cell of the cluster top gets the sign-off derate, the block's included,
# so the view's cell is derated here as the block's cells are in check_block.
if {$step eq "check_model"} {
  set corner $::env(VIEWS_CORNER)
  set pins [read_pin_order]
  read_liberty $::env(VIEWS_LIB)
  set cells [get_lib_cells */bvhb]
  if {[llength $cells] != 1} {
    puts "views: FAIL, $corner view $::env(VIEWS_LIB) has [llength $cells] cells named bvhb"
    exit 1
  }
  set cell [lindex $cells 0]
  set liberty_pins {}
  foreach port [get_lib_pins [get_full_name $cell]/*] {
    if {![$port is_bus]} {
      lappend liberty_pins [get_name $port]
    }
  }
  set arc_sets [llength [$cell timing_arc_sets]]
  set library [get_name [get_property $cell library]]
  puts "views: $corner view, library $library, [llength $liberty_pins] pins, $arc_sets arc sets"
  compare_pins "$corner Liberty and pin order" "pin order" [dict keys $pins] Liberty $liberty_pins
  if {$failures} {
    puts "views: FAIL, $corner view with $failures problems"
    exit 1
  }

  # Write a wrapper that ties every pin of the view to a port of its own
  set widths {}
  dict for {pin direction} $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index]} {
      if {![dict exists $widths $base] || [dict get $widths $base] <= $index} {
        dict set widths $base [expr {$index + 1}]
      }
    } else {
      set base $pin
      dict set widths $base 0
    }
    dict set directions $base $direction
  }
  set wrapper_file $::env(VIEWS_CHECK_DIR)/wrapper_$corner.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module bvhb_wrapper ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $wrapper "  [dict get $directions $base] $range$base;"
  }
  puts $wrapper "  bvhb u_block ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design bvhb_wrapper

  # Clock the wrapper through the view's own clock tree
  # The figures are the period less the slack, so any period serves.
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name fab_clk -period 1000 [get_ports fab_clk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  constrain_samples
  time_samples $corner
  set result [open $::env(VIEWS_RESULT) a]
  puts $result "bvhb\tarc_sets\t-\t$arc_sets"
  close $result

  if {$failures} {
    puts "views: FAIL, $corner view with $failures problems"
    exit 1
  }
  puts "views: $corner view PASS"
  exit
}

# Worst slack of one mode at one corner, from the netlist and parasitics alone
# Clocks are not propagated here, so the constraints under test must do it.
# The block's own constraints are timed in openroad with the kit's LEFs, as
# sign-off times them, because the helper that they source leaves the SRAM
# macros out of the mean arrival only where a database names them as blocks.
if {$step eq "check_sdc"} {
  set corner $::env(VIEWS_CORNER)
  if {[info exists ::env(VIEWS_LEFS)]} {
    foreach lef $::env(VIEWS_LEFS) {
      read_lef $lef
    }
  }
  foreach library $::env(VIEWS_LIBRARIES) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design bvhb

  # Stop on an instance without a timing view
  set known {}
  set missing {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $known $master]} {
      dict set known $master [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
      if {![dict get $known $master]} {
        lappend missing $master
      }
    }
  }
  if {[llength $missing]} {
    puts "views: FAIL, $corner libraries have no timing view of [llength $missing] masters ([lrange $missing 0 4])"
    exit 1
  }
  puts "views: $corner libraries cover all [dict size $known] masters of the netlist"

  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)

  # Time every path, then the paths from inputs and to outputs
  set rows {}
  foreach {side figure} {max setup min hold} {
    lappend rows [list $figure [worst_slack -$side]]
    foreach {kind option ports} [list from_inputs -from [all_inputs -no_clocks] to_outputs -to [all_outputs]] {
      # Take the worst of the path groups, which come one path each
      set worst ""
      foreach path [find_timing_paths -path_delay $side $option $ports] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        fail "$corner times no $figure path [string map {_ { }} $kind]"
        continue
      }
      lappend rows [list ${figure}_$kind $worst]
    }
  }

  set result [open $::env(VIEWS_RESULT) w]
  puts $result "figure\tps"
  foreach row $rows {
    lassign $row figure slack
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "$corner $figure slack is '$slack'"
      continue
    }
    puts $result [format "%s\t%.3f" $figure $slack]
    puts [format "views: %s %s slack %.3f ps" $corner $figure $slack]
  }
  close $result
  if {$failures} {
    puts "views: FAIL, $corner timing with $failures problems"
    exit 1
  }
  puts "views: $corner timing of $::env(VIEWS_SDC) done"
  exit
}

puts "views: FAIL, unknown step $step"
exit 1
