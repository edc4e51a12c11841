# Block hand-off views

set step $::env(VIEWS_STEP)

# Load the routed block from the final DEF
# The final DEF sits beside the final GDS, where a new placement run leaves it.
proc load_block {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(VIEWS_DEF)
}

# Abstract
if {$step eq "lef"} {
  load_block
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)
  puts "views: wrote the abstract $::env(VIEWS_OUTPUT)"
  exit
}

# Netlist and parasitics
# Extract with the same rules and corner as the flow's final report.
if {$step eq "netlist"} {
  load_block
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEWS_SPEF)
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $::env(VIEWS_NETLIST)
  puts "views: wrote $::env(VIEWS_SPEF) and $::env(VIEWS_NETLIST)"
  exit
}

# Timing view of one corner
# Each corner gets a session of its own. With several corners loaded, every
# view takes the slow corner's clock-to-output, which hides hold misses at the
# cluster top. The SDC has no set_driving_cell, because the model would count
# the clock port's driver into every arc.
if {$step eq "liberty"} {
  set corner $::env(VIEWS_CORNER)
  foreach variable $::env(VIEWS_LIB_VARIABLES) {
    foreach library $::env($variable) {
      read_liberty $library
    }
  }
  load_block
  read_spef $::env(VIEWS_SPEF)

  # Read the constraints against the built tree
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  write_timing_model -library_name bvhb_$corner -cell_name bvhb $::env(VIEWS_OUTPUT)
  puts "views: wrote the $corner timing view $::env(VIEWS_OUTPUT)"
  exit
}

if {$step ne "check"} {
  puts "views: FAIL, unknown step $step"
  exit 1
}

# Read-back check
set failures 0
proc fail {message} {
  global failures
  puts "views: FAIL, $message"
  incr failures
}

# Take the die size from the final DEF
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

# Read the abstract back on the kit's technology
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

# Hold the pin order to the abstract's signal pins
set pins_file [open $::env(VIEWS_PINS)]
set ordered_pins {}
foreach line [split [read $pins_file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lappend ordered_pins [lindex [split $line ","] 0]
}
close $pins_file
if {[lsort $ordered_pins] ne [lsort $signal_pins]} {
  fail "the pin order names [llength $ordered_pins] pins, the LEF has [llength $signal_pins] signal pins"
}

# Read each timing view back into its own corner
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(VIEWS_LIB_[string toupper $corner])
}

# Count each view's pins and arcs, and hold its pins to the abstract's
set arc_counts {}
foreach corner $corners {
  set cell [get_lib_cells bvhb_$corner/bvhb]
  if {$cell eq ""} {
    puts "views: FAIL, the $corner view has no cell bvhb in library bvhb_$corner"
    exit 1
  }
  set liberty_pins {}
  foreach port [get_lib_pins bvhb_$corner/bvhb/*] {
    if {![$port is_bus]} {
      lappend liberty_pins [get_name $port]
    }
  }
  set arcs 0
  set sets 0
  foreach arc_set [$cell timing_arc_sets] {
    incr sets
    incr arcs [llength [$arc_set timing_arcs]]
  }
  lappend arc_counts $sets
  puts "views: $corner Liberty [llength $liberty_pins] pins, $sets arc sets, $arcs arcs"
  set missing {}
  foreach pin $signal_pins {
    if {$pin ni $liberty_pins} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $liberty_pins {
    if {$pin ni $signal_pins} {
      lappend extra $pin
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$corner Liberty and LEF pins differ: [llength $missing] only in the LEF ([lrange $missing 0 4]), [llength $extra] only in the Liberty ([lrange $extra 0 4])"
  }
  if {$sets == 0} {
    fail "$corner Liberty has no arcs"
  }
}
if {[llength [lsort -unique $arc_counts]] != 1} {
  fail "the corners have different arc counts ($arc_counts)"
}

# Time the block cell alone, node_valid loaded with 10 fF
set netlist_file $::env(VIEWS_CHECK_DIR)/views_check.v
set netlist [open $netlist_file w]
puts $netlist "module views_check (core_clk, ing_valid, node_valid);"
puts $netlist "  input core_clk;"
puts $netlist "  input ing_valid;"
puts $netlist "  output node_valid;"
puts $netlist "  bvhb u_block (.core_clk(core_clk), .ing_valid(ing_valid), .node_valid(node_valid));"
puts $netlist "endmodule"
close $netlist
read_verilog $netlist_file
link_design views_check
create_clock -name core_clk -period 909 [get_ports core_clk]
set_input_delay 0 -clock core_clk [get_ports ing_valid]
set_output_delay 0 -clock core_clk [get_ports node_valid]
set_load 10 [get_ports node_valid]

# Report clock-to-output and setup at each corner
# Both port delays are 0 and the clock is ideal, so each figure is the period
# less the slack. A path end lasts only until the next search.
set figures {}
foreach corner $corners {
  set output_paths [find_timing_paths -path_delay max -scenes $corner -to [get_ports node_valid]]
  if {[llength $output_paths] == 0} {
    fail "$corner view times no path to node_valid"
    continue
  }
  set clock_to_output [expr {909 - [get_property [lindex $output_paths 0] slack]}]
  set input_paths [find_timing_paths -path_delay max -scenes $corner -from [get_ports ing_valid]]
  if {[llength $input_paths] == 0} {
    fail "$corner view times no path from ing_valid"
    continue
  }
  set setup [expr {909 - [get_property [lindex $input_paths 0] slack]}]
  dict set figures $corner $clock_to_output
  puts [format "views: %s node_valid clock-to-output %.1f ps, ing_valid setup %.1f ps" $corner $clock_to_output $setup]
}

# Hold the fast corner's clock-to-output below the slow corner's
if {[dict exists $figures fast] && [dict exists $figures slow]} {
  if {[dict get $figures fast] >= [dict get $figures slow]} {
    fail [format "node_valid clock-to-output at fast (%.1f ps) is not below slow (%.1f ps)" \
      [dict get $figures fast] [dict get $figures slow]]
  }
}

if {$failures} {
  puts "views: FAIL, $failures problems"
  exit 1
}
puts "views: PASS, abstract and timing views read back"
