# bvhb_512 macro columns

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Snap to sites in x (0.054) and M5 tracks (0.048), rows (0.27) and M4 tracks (0.048) in y
# Hooks run inside a proc, so the procs below read these from the global namespace.
set ::dbu $dbu
set ::core_left [expr {[$core xMin] / double($dbu)}]
set ::core_right [expr {[$core xMax] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set ::core_top [expr {[$core yMax] / double($dbu)}]
set ::grid_x 0.432
set ::grid_y 2.16
set stack_gap 0.432
set ::halo $::env(MACRO_ROWS_HALO_X)
set ::block $block
set core_height [expr {$::core_top - $::core_bottom}]
set candidate $::env(FLOORPLAN_CANDIDATE)

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the one macro of a master whose name matches
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 51 "expected one $master macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# List the pin buses of a master with their span on the pin edge
# Each entry holds the bus, its pin count and its lowest and highest pin in
# the master's own coordinates.
proc pin_bands {master} {
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bus [regsub {\[\d+\]$} [$mterm getName] ""]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [microns [$box yMin]]
        set high [microns [$box yMax]]
        if {[dict exists $spans $bus]} {
          lassign [dict get $spans $bus] count bus_low bus_high
          dict set spans $bus [list [expr {$count + 1}] [expr {min($low, $bus_low)}] [expr {max($high, $bus_high)}]]
        } else {
          dict set spans $bus [list 1 $low $high]
        }
      }
    }
  }
  set bands {}
  dict for {bus span} $spans {
    if {[lindex $span 0] >= 64} {
      lappend bands [concat $bus $span]
    }
  }
  return $bands
}

# Find the macros
set buffer_a [find_macro fakeram7_64x256 u_buffer_a*]
set buffer_b [find_macro fakeram7_64x256 u_buffer_b*]
set box_store [find_macro fakeram_256x128 u_box_store*]
set buffer_master [$buffer_a getMaster]
set box_master [$box_store getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set box_width [microns [$box_master getWidth]]
set box_height [microns [$box_master getHeight]]

# Work out the free share of the strap layers
# The core grid has a VDD and a VSS strap every 5.4 um on M5 (0.12 um wide) and
# on M6 (0.288 um), as in the grid script. M6 also keeps the router's reserve.
set ::pitch [dict create]
foreach layer {M2 M4 M5 M6 M7} {
  dict set ::pitch $layer [microns [[$tech findLayer $layer] getPitch]]
}
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m5_strap_tracks [expr {2 * ceil((0.12 + [microns [$m5 getSpacing]]) / [dict get $::pitch M5])}]
set m6_strap_tracks [expr {2 * ceil((0.288 + [microns [$m6 getSpacing]]) / [dict get $::pitch M6])}]
set ::m5_free [expr {1.0 - $m5_strap_tracks * [dict get $::pitch M5] / 5.4}]
set ::m6_free [expr {(1.0 - $m6_strap_tracks * [dict get $::pitch M6] / 5.4) * (1.0 - $::env(M6_RESERVE))}]
puts [format "floorplan: pitches M4 %.3f, M5 %.3f, M6 %.3f, M7 %.3f um, M5 %.0f%% and M6 %.0f%% free of straps and reserve" \
  [dict get $::pitch M4] [dict get $::pitch M5] [dict get $::pitch M6] [dict get $::pitch M7] [expr {100 * $::m5_free}] [expr {100 * $::m6_free}]]

# Sum the cell area of each unit
# Scan flops are already swapped in. The fetch of the emitter and the write
# stage of the box store are counted apart from their units, since the
# candidates place them apart.
proc unit_of {name} {
  if {[regexp {^(u_emitter\.u_fetch|u_box_store\.write_stage)} $name -> unit]} {
    return $unit
  }
  if {[string first "." $name] < 0} {
    return top
  }
  return [lindex [split $name "."] 0]
}
set ::unit_area [dict create]
set ::inst_unit [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict set ::inst_unit [$inst getName] $unit
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict exists $::unit_area $unit]} {
    set area [expr {$area + [dict get $::unit_area $unit]}]
  }
  dict set ::unit_area $unit $area
}

# Sum the units of each column of a candidate
# Units that no column names (top-level glue, port registers, synchronizers)
# go with the control logic in the merge column.
proc column_areas {columns} {
  set areas [dict create]
  dict for {unit area} $::unit_area {
    set home merge
    dict for {column units} $columns {
      if {$unit in $units} {
        set home $column
      }
    }
    if {[dict exists $areas $home]} {
      set area [expr {$area + [dict get $areas $home]}]
    }
    dict set areas $home $area
  }
  return $areas
}

# Lay out the stacked candidate
# Both buffers stand in one column west of centre with their pins facing east,
# buffer B to the south beside the merge unit's south half and buffer A above
# it beside the bitonic unit and the emitter's fetch. B is turned by 180
# degrees and A mirrored, so that the four 256-pin bands meet in the middle of
# the column and its two ends stay free for the buses that cross it.
set stacked_units {
  west {u_key u_box_store.write_stage}
  merge {u_bitonic u_bitonic_clock_gate u_merge u_merge_clock_gate u_buffer_a u_buffer_b u_control u_regs
         u_status_handshake u_emitter.u_fetch}
  emitter {u_emitter u_emit_clock_gate u_box_store}
}
set stacked_area [column_areas $stacked_units]
set west_width [expr {max($::env(WEST_MIN_WIDTH), [dict get $stacked_area west] / $::env(WEST_COLUMN_DENSITY) / $core_height)}]
set column_x [snap [expr {$::core_left + $west_width}] $::grid_x]
set stack_height [expr {2 * $buffer_height + $stack_gap}]
set stack_y [snap [expr {($::core_bottom + $::core_top - $stack_height) / 2.0}] $::grid_y]
set box_x [expr {floor(($::core_right - $::env(NODE_FIELD_WIDTH) - $box_width) / $::grid_x) * $::grid_x}]
set box_y [snap [expr {($::core_bottom + $::core_top - $box_height) / 2.0}] $::grid_y]
set emitter_width [expr {[dict get $stacked_area emitter] / $::env(EMITTER_COLUMN_DENSITY) / $core_height}]
set emitter_x [expr {$box_x - $emitter_width}]
set stacked [dict create \
  units $stacked_units \
  area $stacked_area \
  macros [list \
    [list "buffer B" $buffer_b $column_x $stack_y R180] \
    [list "buffer A" $buffer_a $column_x [expr {$stack_y + $buffer_height + $stack_gap}] MY] \
    [list "box store" $box_store $box_x $box_y R0]] \
  logic [list \
    west $::core_left $column_x \
    merge [expr {$column_x + $buffer_width}] $emitter_x \
    emitter $emitter_x $box_x \
    east [expr {$box_x + $box_width}] $::core_right]]

# Lay out the split candidate
# The block's order: buffer A west of the merge unit with its pins facing
# east, buffer B east of it with its pins facing west, and the emitter between
# buffer B and the box store. The fetch then reads buffer A across the merge
# column and buffer B.
set split_units {
  west {u_key u_box_store.write_stage u_bitonic u_bitonic_clock_gate}
  merge {u_merge u_merge_clock_gate u_buffer_a u_buffer_b u_control u_regs u_status_handshake}
  emitter {u_emitter u_emitter.u_fetch u_emit_clock_gate u_box_store}
}
set split_area [column_areas $split_units]
set west_width [expr {max($::env(WEST_MIN_WIDTH), [dict get $split_area west] / $::env(WEST_COLUMN_DENSITY) / $core_height)}]
set a_x [snap [expr {$::core_left + $west_width}] $::grid_x]
set single_y [snap [expr {($::core_bottom + $::core_top - $buffer_height) / 2.0}] $::grid_y]
set emitter_width [expr {[dict get $split_area emitter] / $::env(EMITTER_COLUMN_DENSITY) / $core_height}]
set b_x [expr {floor(($box_x - $emitter_width - $buffer_width) / $::grid_x) * $::grid_x}]
set split [dict create \
  units $split_units \
  area $split_area \
  macros [list \
    [list "buffer A" $buffer_a $a_x $single_y MY] \
    [list "buffer B" $buffer_b $b_x $single_y R0] \
    [list "box store" $box_store $box_x $box_y R0]] \
  logic [list \
    west $::core_left $a_x \
    merge [expr {$a_x + $buffer_width}] $b_x \
    emitter [expr {$b_x + $buffer_width}] $box_x \
    east [expr {$box_x + $box_width}] $::core_right]]

# Read each macro's extent and pin edge in a candidate
# Pins lie on the west edge of the masters, so MY and R180 face them east.
proc macro_extents {plan} {
  set extents {}
  foreach entry [dict get $plan macros] {
    lassign $entry label inst x y orientation
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set pin_x [expr {$orientation in {MY R180} ? $x + $width : $x}]
    set flipped [expr {$orientation in {MX R180}}]
    lappend extents [list $label $inst $x [expr {$x + $width}] $y [expr {$y + $height}] $pin_x $flipped $orientation]
  }
  return $extents
}

# Join the macros that share an x range into macro columns
proc macro_columns {extents} {
  set columns [dict create]
  foreach extent $extents {
    lassign $extent label inst x0 x1 y0 y1
    set key [format %.3f $x0]
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] names c_x0 c_x1 c_y0 c_y1
      dict set columns $key [list "$names + $label" $c_x0 $c_x1 [expr {min($y0, $c_y0)}] [expr {max($y1, $c_y1)}]]
    } else {
      dict set columns $key [list $label $x0 $x1 $y0 $y1]
    }
  }
  return [dict values $columns]
}

# Work out the escape channel of each dense band
# A band whose pins fill more than half of the M4 tracks beside it escapes on
# M5 in front of it, one track a pin, and then spreads over enough M6 tracks.
# The channel is as wide as that M5 escape and as tall as that M6 spread, with
# its far edges on sites and rows, since the tap cells cut the rows there.
proc band_figures {plan} {
  set figures {}
  foreach extent [macro_extents $plan] {
    lassign $extent label inst x0 x1 y0 y1 pin_x flipped
    set master [$inst getMaster]
    set height [microns [$master getHeight]]
    foreach band [pin_bands $master] {
      lassign $band bus count low high
      if {$flipped} {
        lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
      }
      set low [expr {$y0 + $low}]
      set high [expr {$y0 + $high}]
      set span [expr {$high - $low}]
      set m4_tracks [expr {int(round($span / [dict get $::pitch M4])) + 1}]
      set m4_use [expr {double($count) / $m4_tracks}]
      set escape [expr {$count * [dict get $::pitch M5] / $::m5_free}]
      set m6_tracks [expr {int($span / [dict get $::pitch M6])}]
      set m6_usable [expr {int($m6_tracks * $::m6_free)}]
      set spread [expr {$count * [dict get $::pitch M6] / $::m6_free}]
      set channel {}
      if {$m4_use > 0.5} {
        set width [expr {ceil($escape / $::grid_x) * $::grid_x}]
        set middle [expr {($low + $high) / 2.0}]
        set half [expr {max($span, $spread) / 2.0}]
        set site 0.054
        set row 0.27
        set bottom [expr {$::core_bottom + floor(($middle - $half - $::core_bottom) / $row) * $row}]
        set top [expr {$::core_bottom + ceil(($middle + $half - $::core_bottom) / $row) * $row}]
        if {$pin_x > $x0} {
          set channel_x0 $x1
          set channel_x1 [expr {$::core_left + ceil(($x1 + $width - $::core_left) / $site) * $site}]
        } else {
          set channel_x0 [expr {$::core_left + floor(($x0 - $width - $::core_left) / $site) * $site}]
          set channel_x1 $x0
        }
        set channel [list $channel_x0 [expr {max($::core_bottom, $bottom)}] $channel_x1 [expr {min($::core_top, $top)}]]
      }
      lappend figures [list $label $bus $count $low $high $m4_tracks $m4_use $escape $m6_tracks $m6_usable $spread $channel $pin_x]
    }
  }
  return $figures
}

# Report a candidate's columns, crossings and bands
# A cell stands at its column's middle, a macro pin at its macro's pin edge
# and a port at its pin. Clock and supply nets are left out.
proc report_candidate {name plan} {
  set extents [macro_extents $plan]
  set bands [band_figures $plan]
  set failures 0

  # Report each logic column's cells against its free area
  # The free area leaves out the macro halos and the escape channels, and
  # counts half of each macro's end channels to each neighbour.
  set core_height [expr {$::core_top - $::core_bottom}]
  set middles [dict create]
  foreach {column x0 x1} [dict get $plan logic] {
    dict set middles $column [expr {($x0 + $x1) / 2.0}]
    set free [expr {($x1 - $x0) * $core_height}]
    foreach stack [macro_columns $extents] {
      lassign $stack label m_x0 m_x1 m_y0 m_y1
      set channels [expr {($m_x1 - $m_x0) * ($core_height - ($m_y1 - $m_y0))}]
      if {abs($m_x0 - $x1) < 1e-3 || abs($m_x1 - $x0) < 1e-3} {
        set free [expr {$free + 0.5 * $channels - $::halo * ($m_y1 - $m_y0 + 2 * $::halo)}]
      }
    }
    foreach band $bands {
      set channel [lindex $band 11]
      if {[llength $channel] == 4} {
        lassign $channel c_x0 c_y0 c_x1 c_y1
        set overlap [expr {max(0.0, min($c_x1, $x1) - max($c_x0 + $::halo, $x0))}]
        set free [expr {$free - $overlap * ($c_y1 - $c_y0)}]
      }
    }
    set area [expr {[dict exists [dict get $plan area] $column] ? [dict get [dict get $plan area] $column] : 0.0}]
    set share [expr {$area / $free}]
    puts [format "floorplan: %-7s %-7s column %5.1f to %5.1f um, cells %5.0f of %5.0f um2 free, %4.1f%%" \
      $name $column $x0 $x1 $area $free [expr {100.0 * $share}]]
    if {$share > $::env(COLUMN_MAX_DENSITY)} {
      puts [format "floorplan: %s %s column above %.0f%%" $name $column [expr {100.0 * $::env(COLUMN_MAX_DENSITY)}]]
      incr failures
    }
  }

  # Place each net's terminals on the x axis
  set columns [dict get $plan units]
  set unit_column [dict create]
  dict for {column units} $columns {
    foreach unit $units {
      dict set unit_column $unit $column
    }
  }
  set macro_pin [dict create]
  foreach extent $extents {
    dict set macro_pin [[lindex $extent 1] getName] [lindex $extent 6]
  }
  set spans {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terminals {}
    set clocked 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $macro_pin $inst_name]} {
        if {[[$iterm getMTerm] getName] eq "clk"} {
          set clocked 1
          break
        }
        lappend terminals [list [dict get $macro_pin $inst_name] $inst_name]
      } elseif {[dict exists $::inst_unit $inst_name]} {
        set unit [dict get $::inst_unit $inst_name]
        set column [expr {[dict exists $unit_column $unit] ? [dict get $unit_column $unit] : "merge"}]
        lappend terminals [list [dict get $middles $column] $unit]
      }
    }
    if {$clocked} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend terminals [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] pins]
      }
    }
    if {[llength $terminals] > 1} {
      set sorted [lsort -real -index 0 $terminals]
      lappend spans [list [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
    }
  }

  # Count the nets that cross each macro column against the tracks over it
  # East-west wires cross a macro on M6, or on M2 and M4 in the end channels,
  # since M5 and M7 run north-south and the macros block M1 to M4.
  set column_crossing [dict create]
  foreach stack [macro_columns $extents] {
    lassign $stack label x0 x1 y0 y1
    set crossing 0
    set buses [dict create]
    foreach span $spans {
      lassign $span west east west_unit east_unit
      if {$west < $x0 && $east > $x1} {
        incr crossing
        dict incr buses "$west_unit to $east_unit"
      }
    }
    dict set column_crossing $label $crossing
    set m6_tracks [expr {int(($y1 - $y0) / [dict get $::pitch M6])}]
    set m6_usable [expr {int($m6_tracks * $::m6_free)}]
    set ends [expr {$core_height - ($y1 - $y0)}]
    set m2_tracks [expr {int($ends / [dict get $::pitch M2])}]
    set m4_tracks [expr {int($ends / [dict get $::pitch M4])}]
    set largest {}
    foreach {bus count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $buses] 0 11] {
      lappend largest "$bus $count"
    }
    puts [format "floorplan: %-7s %s, x %.1f to %.1f, y %.1f to %.1f, %d nets cross, M6 %d usable of %d tracks (%.0f%%), end channels %.1f um with %d M2 and %d M4 tracks" \
      $name $label $x0 $x1 $y0 $y1 $crossing $m6_usable $m6_tracks [expr {100.0 * $crossing / $m6_usable}] $ends $m2_tracks $m4_tracks]
    if {[llength $largest]} {
      puts "floorplan: $name $label crossing buses: [join $largest {, }]"
    }
    if {$crossing > $m6_usable} {
      puts "floorplan: $name more nets cross $label than M6 has usable tracks over it"
      incr failures
    }
  }

  # Report each pin band
  foreach band $bands {
    lassign $band label bus count low high m4_tracks m4_use escape m6_tracks m6_usable spread
    puts [format "floorplan: %-7s %-9s %-6s y %5.1f to %5.1f, M4 %d pins on %d tracks (%.0f%%), M5 escape %.1f um wide, M6 %d usable of %d tracks over it, %.1f um of M6 for its escapes" \
      $name $label $bus $low $high $count $m4_tracks [expr {100.0 * $m4_use}] $escape $m6_usable $m6_tracks $spread]
  }

  # Count the M6 tracks that the escapes leave at each pin edge
  # The dense bands' escapes take M6 in front of their pin edge, so the buses
  # that cross that macro column must come down where no channel lies.
  set edges [dict create]
  foreach band $bands {
    if {[llength [lindex $band 11]] == 4} {
      lassign [lindex $band 11] c_x0 c_y0 c_x1 c_y1
      dict lappend edges [format %.3f [lindex $band 12]] [list [lindex $band 0]/[lindex $band 1] $c_y0 $c_y1]
    }
  }
  dict for {edge channels} $edges {
    set taken 0.0
    set top $::core_bottom
    foreach channel [lsort -real -index 1 $channels] {
      lassign $channel band_name c_y0 c_y1
      set taken [expr {$taken + max(0.0, $c_y1 - max($c_y0, $top))}]
      set top [expr {max($top, $c_y1)}]
    }
    set left [expr {$core_height - $taken}]
    set usable [expr {int($left / [dict get $::pitch M6] * $::m6_free)}]
    set crossing 0
    foreach stack [macro_columns $extents] {
      lassign $stack label x0 x1
      if {abs($x0 - $edge) < 0.5 || abs($x1 - $edge) < 0.5} {
        set crossing [dict get $column_crossing $label]
      }
    }
    puts [format "floorplan: %-7s pin edge at x %.1f, %d dense bands whose escapes take %.1f um of M6, %.1f um left with %d usable M6 tracks for %d crossing nets (%.0f%%)" \
      $name $edge [llength $channels] $taken $left $usable $crossing [expr {100.0 * $crossing / $usable}]]
    if {$crossing > $usable} {
      puts "floorplan: $name more nets cross at the pin edge at x [format %.1f $edge] than M6 has tracks beside its escapes"
      incr failures
    }
  }
  return $failures
}

# Report both candidates before any placement
set failures [dict create]
foreach {name plan} [list stacked $stacked split $split] {
  dict set failures $name [report_candidate $name $plan]
}
if {![dict exists $failures $candidate]} {
  utl::error FLW 52 "FLOORPLAN_CANDIDATE is $candidate, not stacked or split"
}
set plan [set $candidate]
dict for {name count} $failures {
  puts "floorplan: $name candidate misses $count of its figures[expr {$name eq $candidate ? ", chosen" : ""}]"
}

# Place the macros of the chosen candidate
foreach extent [macro_extents $plan] {
  lassign $extent label inst x0 x1 y0 y1 pin_x flipped orientation
  place_macro -macro_name [$inst getName] -location [list $x0 $y0] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: placed %s %s at %.3f %.3f, %s" $label [$inst getName] $x0 $y0 $orientation]
}

# Put every macro pin on an M4 track
# A 64x256 is 975 M4 pitches tall with its pins 0.06 um above its foot, so
# turned by 180 degrees its pins fall half a pitch off the tracks, and the
# router finds no access to them. Such a macro moves up to the next track.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
foreach extent [macro_extents $plan] {
  lassign $extent label inst x0 x1 y0 y1 pin_x flipped orientation
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {($centre - $m4_first) % $m4_pitch}]
  if {$offset != 0} {
    set shift [expr {$m4_pitch - $offset}]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s moved up %.3f um to put its pins on M4 tracks" $label [microns $shift]]
  }
}

# Keep every dense band's escape channel free of cells
# The blockage reaches from the macro edge over the halo and the M5 escape.
set channels {}
foreach band [band_figures $plan] {
  set channel [lindex $band 11]
  if {[llength $channel] != 4} {
    continue
  }
  lassign $channel x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts [format "floorplan: escape channel of %s %s, x %.3f to %.3f, y %.3f to %.3f, kept free of cells" \
    [lindex $band 0] [lindex $band 1] $x0 $x1 $y0 $y1]
  lappend channels [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# Cut the rows under the escape channels
# The tap cell step cuts rows only at macros, and would put end caps and taps
# inside the blockages, which the detailed placer then rejects. Each row that
# a channel crosses keeps only its pieces on either side.
set cut 0
foreach channel $channels {
  lassign $channel c_x0 c_y0 c_x1 c_y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $c_y1 || [$box yMax] <= $c_y0 || [$box xMax] <= $c_x0 || [$box xMin] >= $c_x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orientation [$row getOrient]
    set direction [$row getDirection]
    set pieces {}
    if {$c_x0 > $origin_x} {
      lappend pieces [list $origin_x [expr {($c_x0 - $origin_x) / $site_width}]]
    }
    if {$c_x1 < [$box xMax]} {
      set start [expr {$origin_x + int(ceil(double($c_x1 - $origin_x) / $site_width)) * $site_width}]
      lappend pieces [list $start [expr {([$box xMax] - $start) / $site_width}]]
    }
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x sites
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_escape_$index $site $x $origin_y $orientation $direction $sites $site_width
        incr index
      }
    }
    incr cut
  }
}
puts "floorplan: $cut rows cut at the escape channels"

if {[dict get $failures $candidate]} {
  utl::error FLW 53 "the $candidate floorplan misses its figures"
}
