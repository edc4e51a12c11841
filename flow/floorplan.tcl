# Macro columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]

# Snap to sites in x (0.054) and M5 tracks (0.048), rows (0.27) and M4 tracks (0.048) in y
# Hooks run inside a proc, so the procs below read these from the global namespace.
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set ::core_top [expr {[$core yMax] / double($dbu)}]
set ::grid_x 0.432
set ::grid_y 2.16
set grid_x $::grid_x

# Leave nine M4 tracks between stacked macros
# rd_out[0] lies 0.048 um above a macro's lower edge and clk 0.216 um below its
# upper edge, so flush neighbours left the router no legal M4 access to them.
set ::stack_gap 0.432

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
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
    utl::error FLW 1 "no $master macro matches $pattern"
  }
  return [lsort -dictionary $found]
}

# Stack a column, centred on the core height, so that both stack ends keep a routing channel
proc place_column {names x orientation} {
  set height [expr {($::stack_gap) * ([llength $names] - 1)}]
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set height [expr {$height + [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set y [snap [expr {($::core_bottom + $::core_top - $height) / 2.0}] $::grid_y]
  set x [snap $x $::grid_x]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts "floorplan: $name at [format %.3f $x] [format %.3f $y], $orientation"
    set y [expr {$y + [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) + $::stack_gap}]
  }
}

# Place buffer A with its pins facing the merge unit
# The key unit and the bitonic network need about 1,100 um2 with scan, so 35 um of
# core width west of buffer A keeps them below 30% and leaves room for the run
# words that cross the column.
set buffer_a [column_macros fakeram7_128x64 u_buffer_a*]
place_column $buffer_a 36.0 MY

# Place buffer B with its pins facing the merge unit
# The merge unit at a width of 8 takes about 3,700 um2 with scan, plus control and
# registers at its south edge, so its column is 79 um wide (about 45% full).
set buffer_b [column_macros fakeram7_128x64 u_buffer_b*]
place_column $buffer_b 132.0 R0

# Place box store banks 0 and 1 facing the emitter
set box_store [column_macros fakeram_256x64 u_box_store*]
if {[llength $box_store] != 4} {
  utl::error FLW 2 "expected four box store banks, found [llength $box_store]"
}
set box_west [lrange $box_store 0 1]
set box_east [lrange $box_store 2 3]
set buffer_b_right [expr {[[[$block findInst [lindex $buffer_b 0]] getBBox] xMax] / double($dbu)}]
place_column $box_west [expr {$buffer_b_right + 1.8}] MY

# Place box store banks 2 and 3 facing the emitter, clear of the node output field
set node_field 4.6
set width [expr {[[[$block findInst [lindex $box_east 0]] getMaster] getWidth] / double($dbu)}]
place_column $box_east [expr {floor(($core_right - $node_field - $width) / $grid_x) * $grid_x}] R0

# Block the gaps between neighbouring columns that are too narrow for a tapped row
set min_gap 10.0
set columns [list $buffer_a $buffer_b $box_west $box_east]
for {set i 0} {$i < [llength $columns] - 1} {incr i} {
  set left [[$block findInst [lindex [lindex $columns $i] 0]] getBBox]
  set right [[$block findInst [lindex [lindex $columns [expr {$i + 1}]] 0]] getBBox]
  set gap [expr {([$right xMin] - [$left xMax]) / double($dbu)}]
  if {$gap > 0 && $gap < $min_gap} {
    set top_left [[$block findInst [lindex [lindex $columns $i] end]] getBBox]
    set top_right [[$block findInst [lindex [lindex $columns [expr {$i + 1}]] end]] getBBox]
    set y_low [expr {max([$left yMin], [$right yMin])}]
    set y_high [expr {min([$top_left yMax], [$top_right yMax])}]
    set blockage [odb::dbBlockage_create $block [$left xMax] $y_low [$right xMin] $y_high]
    puts "floorplan: hard blockage over the [format %.3f $gap] um gap east of column $i"
  }
}
