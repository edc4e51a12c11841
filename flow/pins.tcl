# Pin fields

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Hooks run inside a proc, so the procs below read the die size from the global namespace
set ::die_width [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]
set die_width $::die_width
set die_height $::die_height

# Scale the fields with the edges
# Their stretches were laid out on the released block's 228.96 x 115.56 um die,
# and a smaller outline keeps the same order and relative positions.
set scale [expr {$die_width / 228.96}]
set scale_y [expr {$die_height / 115.56}]

# Expand a bus into its bits, lowest first
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Spread pins evenly over one stretch of an edge, alternating between its layers
proc place_field {names side layers begin end} {
  set count [llength $names]
  set step [expr {($end - $begin) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$begin + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    switch $side {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
  }
  puts "pins: [format %3d $count] on the $side edge, [join $layers /], [format %.1f $begin] to [format %.1f $end] um"
}

# Place ingest on the west edge, box 0 low and box 1 high
set ingest [concat [bits ing_box 96] {ing_valid ing_ready ing_last ing_single} [lrange [bits ing_box 192] 96 end]]
place_field $ingest west {M4 M6} [expr {2.0 * $scale_y}] [expr {$die_height - 2.0 * $scale_y}]

# Place the node output on the east edge
set node [concat {node_valid node_last} [bits node_data 96]]
place_field $node east {M4 M6} [expr {8.0 * $scale_y}] [expr {$die_height - 8.0 * $scale_y}]

# Place the core clock at the middle of the south edge, with the core reset and scan_en beside it
set middle [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_field {core_rst_n scan_en} south {M5 M7} [expr {$middle + 1.0 * $scale}] [expr {$middle + 3.0 * $scale}]

# Place the AHB port, its clock and reset and the fabric scan chain under the merge unit
set ahb [concat {ahb_hsel} [bits ahb_haddr 12] [bits ahb_htrans 2] {ahb_hwrite} [bits ahb_hsize 3] \
  [bits ahb_hwdata 32] {ahb_hready ahb_hreadyout ahb_hresp} [bits ahb_hrdata 32] \
  {fab_clk fab_rst_n scan_in[15] scan_out[15]}]
place_field $ahb south {M5 M7} [expr {60.0 * $scale}] [expr {$middle - 2.0 * $scale}]

# Place the core scan chains in pairs, west and east of the AHB field
set west_pairs {}
set east_pairs {}
for {set chain 0} {$chain < 15} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < 6} {
    set west_pairs [concat $west_pairs $pair]
  } else {
    set east_pairs [concat $east_pairs $pair]
  }
}
place_field $west_pairs south {M5 M7} [expr {4.0 * $scale}] [expr {56.0 * $scale}]
place_field $east_pairs south {M5 M7} [expr {$middle + 4.0 * $scale}] [expr {$die_width - 4.0 * $scale}]
