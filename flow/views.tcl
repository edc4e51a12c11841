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

# Read-back checks
# check_abstract and check_block run in openroad, and check_model in sta,
# because openroad links no cell without a LEF.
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

puts "views: FAIL, unknown step $step"
exit 1
