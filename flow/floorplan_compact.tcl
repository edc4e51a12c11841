# Compact derivative macro columns

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Snap to sites in x (0.054) and M5 tracks (0.048), rows (0.27) and M4 tracks (0.048) in y
# Hooks run inside a proc, so the procs below read these from the global namespace.
set ::dbu $dbu
set ::core_left [expr {[$core xMin] / double($dbu)}]
set ::core_right [expr {[$core xMax] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set ::core_top [expr {[$core yMax] / double($dbu)}]
set ::grid_x 0.432
set ::grid_y 2.16
set ::stack_gap 0.432
set core_height [expr {$::core_top - $::core_bottom}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Find one column's macros, lowest bank first
proc column_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 41 "no $master macro matches $pattern"
  }
  return [lsort -dictionary $found]
}

# Height of a stack with its gaps
proc stack_height {names} {
  set height [expr {$::stack_gap * ([llength $names] - 1)}]
  foreach name $names {
    set height [expr {$height + [microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]]}]
  }
  return $height
}

# Stack a column, centred on the core height, so that both stack ends keep a routing channel
proc place_column {names x orientation} {
  set y [snap [expr {($::core_bottom + $::core_top - [stack_height $names]) / 2.0}] $::grid_y]
  set x [snap $x $::grid_x]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts "floorplan: $name at [format %.3f $x] [format %.3f $y], $orientation"
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $::stack_gap}]
  }
}

# Sum the cell area of the units of each logic column
# Scan flops are already swapped in, so the areas include them. Cells outside
# the named units (the top level's glue and port registers) go with the control
# logic in the merge column.
set units {
  west {u_key u_bitonic u_bitonic_clock_gate}
  merge {u_merge u_merge_clock_gate u_buffer_a u_buffer_b u_control u_regs u_status_handshake}
  emitter {u_emitter u_emit_clock_gate u_box_store}
}
set unit_column {}
dict for {column names} $units {
  foreach name $names {
    dict set unit_column $name $column
  }
}
set cell_area [dict create west 0.0 merge 0.0 emitter 0.0]
set inst_column {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] "."] 0]
  set column [expr {[dict exists $unit_column $unit] ? [dict get $unit_column $unit] : "merge"}]
  dict set inst_column [$inst getName] $column
  dict set cell_area $column [expr {[dict get $cell_area $column] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {column area} $cell_area {
  puts [format "floorplan: %-7s units %.0f um2 of cells with scan flops" $column $area]
}

# Find the macro columns
set buffer_a [column_macros fakeram7_128x64 u_buffer_a*]
set buffer_b [column_macros fakeram7_128x64 u_buffer_b*]
set box_store [column_macros fakeram_256x64 u_box_store*]
if {[llength $box_store] != 4} {
  utl::error FLW 42 "expected four box store banks, found [llength $box_store]"
}
set box_west [lrange $box_store 0 1]
set box_east [lrange $box_store 2 3]
set macro_width [microns [[[$block findInst [lindex $buffer_a 0]] getMaster] getWidth]]
set box_width [microns [[[$block findInst [lindex $box_west 0]] getMaster] getWidth]]

# Work out the end channels of each stack
# Buffer A's channels are shared by the west and merge columns, buffer B's belong
# to the merge column, and the box-store channels count as emitter area.
set buffer_channel [expr {$macro_width * ($core_height - [stack_height $buffer_a])}]
set box_channel [expr {$box_width * ($core_height - [stack_height $box_west])}]

# Size the logic columns
# The free width is what the four macro columns, the blocked gap between buffer B
# and the box store, and the node output field leave. The west column is sized
# for its own density, because the bitonic network's two compare levels a cycle
# must stay west of buffer A. The emitter column keeps at least its minimum
# width, and the merge column takes the rest.
set back_gap 1.8
set node_field $::env(NODE_FIELD_WIDTH)
set free_width [expr {$::core_right - $::core_left - 2 * $macro_width - 2 * $box_width - $back_gap - $node_field}]
set west_density $::env(WEST_COLUMN_DENSITY)
set west_width [expr {([dict get $cell_area west] / $west_density - 0.5 * $buffer_channel) / $core_height}]
set emitter_width $::env(EMITTER_MIN_WIDTH)
puts [format "floorplan: %.1f um of free width, the west column sized for %.0f%%" $free_width [expr {100.0 * $west_density}]]

# Place box store banks 2 and 3 facing the emitter, clear of the node output field
# The east columns are placed from the east edge inwards, each snapped towards
# the west, so that the emitter column keeps at least its width.
set box_east_x [expr {floor(($::core_right - $node_field - $box_width) / $::grid_x) * $::grid_x}]
place_column $box_east $box_east_x R0

# Place box store banks 0 and 1 facing the emitter
set box_west_x [expr {floor(($box_east_x - $emitter_width - $box_width) / $::grid_x) * $::grid_x}]
place_column $box_west $box_west_x MY

# Place buffer B back to back with them, its pins facing the merge unit
set buffer_b_x [expr {floor(($box_west_x - $back_gap - $macro_width) / $::grid_x) * $::grid_x}]
place_column $buffer_b $buffer_b_x R0

# Place buffer A with its pins facing the merge unit
place_column $buffer_a [expr {$::core_left + $west_width}] MY

# Keep the key unit and the bitonic network west of buffer A
# In a first placement a third of the network's cells went east of the column,
# and its run words then crossed the macros between two compare levels. The
# region is inclusive, so other cells may still use the west column.
set buffer_a_left [[[$block findInst [lindex $buffer_a 0]] getBBox] xMin]
set region [odb::dbRegion_create $block west_units]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {$buffer_a_left - round($::env(MACRO_ROWS_HALO_X) * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region west_units]
set members 0
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] "."] 0] in {u_key u_bitonic}} {
    $group addInst $inst
    incr members
  }
}
puts "floorplan: $members cells of the key unit and the bitonic network kept west of buffer A"

# Block the gaps between neighbouring columns that are too narrow for a tapped row
set min_gap 10.0
set columns [list $buffer_a $buffer_b $box_west $box_east]
for {set i 0} {$i < [llength $columns] - 1} {incr i} {
  set left [[$block findInst [lindex [lindex $columns $i] 0]] getBBox]
  set right [[$block findInst [lindex [lindex $columns [expr {$i + 1}]] 0]] getBBox]
  set gap [microns [expr {[$right xMin] - [$left xMax]}]]
  if {$gap > 0 && $gap < $min_gap} {
    set top_left [[$block findInst [lindex [lindex $columns $i] end]] getBBox]
    set top_right [[$block findInst [lindex [lindex $columns [expr {$i + 1}]] end]] getBBox]
    set y_low [expr {max([$left yMin], [$right yMin])}]
    set y_high [expr {min([$top_left yMax], [$top_right yMax])}]
    odb::dbBlockage_create $block [$left xMax] $y_low [$right xMin] $y_high
    puts "floorplan: hard blockage over the [format %.3f $gap] um gap east of column $i"
  }
}

# Read the placed stacks back
# Each entry holds the stack's x range, its bottom and top, and the x of its pin edge.
set stacks {}
foreach {label names} [list "buffer A" $buffer_a "buffer B" $buffer_b "box store 0-1" $box_west "box store 2-3" $box_east] {
  set low [[$block findInst [lindex $names 0]] getBBox]
  set high [[$block findInst [lindex $names end]] getBBox]
  set orientation [[$block findInst [lindex $names 0]] getOrient]
  set x0 [microns [$low xMin]]
  set x1 [microns [$low xMax]]
  set pin_x [expr {$orientation eq "MY" ? $x1 : $x0}]
  dict set stacks $label [list $x0 $x1 [microns [$low yMin]] [microns [$high yMax]] $pin_x $names]
}

# Report each logic column's cells against its free area
lassign [dict get $stacks "buffer A"] a_x0 a_x1
lassign [dict get $stacks "buffer B"] b_x0 b_x1
lassign [dict get $stacks "box store 0-1"] w_x0 w_x1
lassign [dict get $stacks "box store 2-3"] e_x0 e_x1
set logic_columns [list \
  west [list $::core_left $a_x0 [expr {0.5 * $buffer_channel}]] \
  merge [list $a_x1 $b_x0 [expr {1.5 * $buffer_channel}]] \
  emitter [list $w_x1 $e_x0 [expr {2 * $box_channel + ($::core_right - $e_x1) * $core_height}]]]
set crowded 0
dict for {column range} $logic_columns {
  lassign $range x0 x1 extra
  set free [expr {($x1 - $x0) * $core_height + $extra}]
  set share [expr {[dict get $cell_area $column] / $free}]
  puts [format "floorplan: %-7s column %.1f to %.1f um, %.1f um wide, cells %.0f of %.0f um2 free (%.0f from channels and fields), %.1f%%" \
    $column $x0 $x1 [expr {$x1 - $x0}] [dict get $cell_area $column] $free $extra [expr {100.0 * $share}]]
  if {$share > $::env(COLUMN_MAX_DENSITY)} {
    puts [format "floorplan: FAIL, the %s column starts above %.0f%%" $column [expr {100.0 * $::env(COLUMN_MAX_DENSITY)}]]
    incr crowded
  }
}
if {$e_x0 - $w_x1 < $::env(EMITTER_MIN_WIDTH) - 1e-3} {
  puts [format "floorplan: FAIL, the emitter column is %.1f um wide, below %.1f um" [expr {$e_x0 - $w_x1}] $::env(EMITTER_MIN_WIDTH)]
  incr crowded
}

# Place each net's terminals on the x axis
# A cell stands at its column's middle, a macro pin at its stack's pin edge and
# a port at its pin. Clock and supply nets are left out.
set column_middle [dict create \
  west [expr {($::core_left + $a_x0) / 2.0}] merge [expr {($a_x1 + $b_x0) / 2.0}] emitter [expr {($w_x1 + $e_x0) / 2.0}]]
set macro_x {}
dict for {label stack} $stacks {
  foreach name [lindex $stack 5] {
    dict set macro_x $name [lindex $stack 4]
  }
}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $macro_x $name]} {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        set xs {}
        break
      }
      lappend xs [dict get $macro_x $name]
    } elseif {[dict exists $inst_column $name]} {
      lappend xs [dict get $column_middle [dict get $inst_column $name]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

# Count the nets that cross each macro column against its tracks
# East-west wires cross a stack on M6 over it or on M2 and M4 in its end
# channels. M6 loses the power grid's straps (two 0.288 um straps every 5.4 um)
# and the router's reserve on that layer.
set m2 [$tech findLayer M2]
set m4 [$tech findLayer M4]
set m6 [$tech findLayer M6]
set m6_pitch [microns [$m6 getPitch]]
set m6_strap_tracks [expr {2 * ceil((0.288 + [microns [$m6 getSpacing]]) / $m6_pitch)}]
set m6_free [expr {(1.0 - $m6_strap_tracks * $m6_pitch / 5.4) * (1.0 - $::env(M6_RESERVE))}]
set short 0
dict for {label stack} $stacks {
  lassign $stack x0 x1 y0 y1
  set crossing 0
  foreach span $spans {
    if {[lindex $span 0] < $x0 && [lindex $span 1] > $x1} {
      incr crossing
    }
  }
  set m6_tracks [expr {int(($y1 - $y0) / $m6_pitch)}]
  set m6_usable [expr {int($m6_tracks * $m6_free)}]
  set south [expr {$y0 - $::core_bottom}]
  set north [expr {$::core_top - $y1}]
  set m2_tracks [expr {int(($south + $north) / [microns [$m2 getPitch]])}]
  set m4_tracks [expr {int(($south + $north) / [microns [$m4 getPitch]])}]
  puts [format "floorplan: %-13s stack %.1f um high, %d nets cross, M6 %d usable of %d tracks (%.0f%% used), channels %.1f and %.1f um with %d M2 and %d M4 tracks" \
    $label [expr {$y1 - $y0}] $crossing $m6_usable $m6_tracks [expr {100.0 * $crossing / $m6_usable}] $south $north $m2_tracks $m4_tracks]
  if {$crossing > $m6_usable} {
    puts "floorplan: FAIL, more nets cross $label than M6 has usable tracks over it"
    incr short
  }
}

# Count the pins on each edge against its tracks
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set edge_pins [dict create west {} east {} south {} north {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$box xMin] == 0} {
      set edge west
    } elseif {[microns [$box xMax]] >= $die_width - 1e-3} {
      set edge east
    } elseif {[$box yMin] == 0} {
      set edge south
    } else {
      set edge north
    }
    dict lappend edge_pins $edge [$layer getName]
  }
}
dict for {edge layers} $edge_pins {
  if {[llength $layers] == 0} {
    continue
  }
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  set figures {}
  foreach name [lsort -unique $layers] {
    set count [llength [lsearch -all $layers $name]]
    set tracks [expr {int($length / [microns [[$tech findLayer $name] getPitch]])}]
    lappend figures [format "%s %d of %d tracks" $name $count $tracks]
  }
  puts [format "floorplan: %-5s edge %.1f um, %d pins, %s" $edge $length [llength $layers] [join $figures ", "]]
}

if {$crowded || $short} {
  utl::error FLW 43 "the compact floorplan misses its figures"
}
