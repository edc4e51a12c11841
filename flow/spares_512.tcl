# Spare cells of bvhb_512

# The flow sources this file inside a procedure, so the spare procedures read
# the block and database from globals.
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set block $::block
set db $::db

proc spare_progress {message} {
  puts "spares: $message"
}

proc spare_physical_only {master_name} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Kinds of a group
# A group holds revision B's kinds: a tie-low cell that ties every spare input,
# a tie-high cell and the cells below.
set spare_kinds {
  inv INVx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 2
}
set spare_pitch [ord::microns_to_dbu $::env(SPARE_PITCH_UM)]
set spare_groups_total $::env(SPARE_GROUPS)

# Find the macro columns, west to east
set core [$block getCoreArea]
set intervals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend intervals [list [$box xMin] [$box xMax]]
  }
}
set columns {}
foreach interval [lsort -integer -index 0 $intervals] {
  lassign $interval low high
  if {[llength $columns] && $low <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
  } else {
    lappend columns [list $low $high]
  }
}
# Name the logic columns between them
# The stacked buffers and the box store make two macro columns, and the
# alternative with a buffer on each side of the merge unit makes three.
set column_names [dict create 2 {west centre} 3 {west merge emitter}]
if {![dict exists $column_names [llength $columns]]} {
  utl::error FLW 95 "[llength $columns] macro columns found, 2 or 3 expected"
}
set logic_columns {}
set west [$core xMin]
foreach column_name [dict get $column_names [llength $columns]] column $columns {
  lappend logic_columns $column_name $west [lindex $column 0]
  set west [lindex $column 1]
}
lappend logic_columns east $west [$core xMax]

# Count the logic of each column
set column_cells [dict create]
set total_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [spare_physical_only [$master getName]]} {
    continue
  }
  lassign [spare_centre $inst] x y
  foreach {column_name low high} $logic_columns {
    if {$x >= $low && $x < $high} {
      dict incr column_cells $column_name
      incr total_cells
      break
    }
  }
}

# Make one spare cell with its inputs tied low
proc spare_cell {group_name kind index master_name tie_net} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master "${group_name}_${kind}_$index"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      $iterm connect $tie_net
    }
  }
  return $inst
}

# Make a group at a point, with its ties
proc spare_group {group_name x y kinds} {
  set tie_low [odb::dbInst_create $::block [$::db findMaster TIELOx1_ASAP7_75t_R] "${group_name}_tie_low"]
  set low_net [odb::dbNet_create $::block "${group_name}_low"]
  [$tie_low findITerm L] connect $low_net
  set tie_high [odb::dbInst_create $::block [$::db findMaster TIEHIx1_ASAP7_75t_R] "${group_name}_tie_high"]
  set group_cells [list $tie_low $tie_high]
  foreach {kind master_name count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend group_cells [spare_cell $group_name $kind $index $master_name $low_net]
    }
  }
  foreach inst $group_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $group_cells
}

# Make the groups of each column
# Groups stand on a grid of at most SPARE_PITCH_UM in every logic column, so
# that every register has a group within 20 um, and each column takes at least
# its share of the groups.
set spares {}
set core_height [expr {[$core yMax] - [$core yMin]}]
set group_points {}
set next_group [dict create]

# Find what a group may not stand on: the macros with their halos, and the escape channels
set obstacles {}
set halo [ord::microns_to_dbu $::env(SPARE_MACRO_CLEARANCE_UM)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_blocked {x y obstacles} {
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Move a point off any macro or channel, to the nearer side of the first one met
# The global-placement hook runs before legalization, so a register may still
# stand on a macro, and it will be legalized beside it. The first obstacle sets
# the side, so that abutting ones are passed the same way.
proc spare_clear_point {x y obstacles halo} {
  set side 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        if {$side == 0} {
          set side [expr {$x - $x0 < $x1 - $x ? -1 : 1}]
        }
        set x [expr {$side < 0 ? $x0 - $halo : $x1 + $halo}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

foreach {column_name low high} $logic_columns {
  set width [expr {$high - $low}]
  set cells [expr {[dict exists $column_cells $column_name] ? [dict get $column_cells $column_name] : 0}]
  if {$cells < $::env(SPARE_MIN_CELLS)} {
    spare_progress "column $column_name holds $cells cells, no group"
    continue
  }
  set rows [expr {int(ceil(double($core_height) / $spare_pitch))}]
  set share [expr {int(ceil(double($spare_groups_total) * $cells / $total_cells))}]
  set across [expr {max(int(ceil(double($width) / $spare_pitch)), int(ceil(double($share) / $rows)))}]
  set group 0
  set skipped 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set step 0} {$step < $across} {incr step} {
      set x [expr {round($low + ($step + 0.5) * $width / $across)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $core_height / $rows)}]
      if {[spare_blocked $x $y $obstacles]} {
        incr skipped
        continue
      }
      lappend spares {*}[spare_group "spare_${column_name}_$group" $x $y $spare_kinds]
      lappend group_points [list $x $y]
      incr group
    }
  }
  dict set next_group $column_name $group
  spare_progress "column $column_name, $cells cells, $group groups ($rows rows of $across, $skipped points on a macro or channel left out)"
}

# Add a group at the register farthest from every group, until each has one within SPARE_REACH_UM
# Legalization moves a group by a few um, so the reach is set below the check's 20 um.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [spare_centre $inst] x y
    lappend registers [spare_clear_point $x $y $obstacles $halo]
  }
}
set reach [ord::microns_to_dbu $::env(SPARE_REACH_UM)]
set added 0
while {1} {
  set farthest_distance -1
  foreach register $registers {
    lassign $register x y
    set nearest -1
    foreach point $group_points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest_distance} {
      set farthest_distance $nearest
      set farthest $register
    }
  }
  if {$farthest_distance <= $reach} {
    break
  }
  if {$added >= 40} {
    utl::error FLW 98 "40 spare groups added and a register is still [format %.1f [expr {$farthest_distance / double([$block getDbUnitsPerMicron])}]] um from every group"
  }
  lassign $farthest x y
  # Name the group by the logic column that holds it, or the nearest one beside a macro column
  set column_name ""
  set column_distance -1
  foreach {name low high} $logic_columns {
    set distance [expr {$x < $low ? $low - $x : ($x >= $high ? $x - $high : 0)}]
    if {$column_distance < 0 || $distance < $column_distance} {
      set column_name $name
      set column_distance $distance
    }
  }
  set group [expr {[dict exists $next_group $column_name] ? [dict get $next_group $column_name] : 0}]
  lappend spares {*}[spare_group "spare_${column_name}_$group" $x $y $spare_kinds]
  lappend group_points [list $x $y]
  dict set next_group $column_name [expr {$group + 1}]
  spare_progress [format "group spare_%s_%d added at %.1f %.1f um, for a register %.1f um from every group" \
    $column_name $group [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
    [expr {$farthest_distance / double([$block getDbUnitsPerMicron])}]]
  incr added
}
spare_progress "[llength $registers] registers, each within [format %.1f [expr {$reach / double([$block getDbUnitsPerMicron])}]] um of a group's place, $added groups added"

# Clock the core spare flip-flops from core_clk itself
# They hang on the root net ahead of every clock gate, so that the tree builder
# gives them a leaf of the free-running clock.
set core_clock_net [[$block findBTerm core_clk] getNet]
set core_flops 0
foreach inst $spares {
  if {[string match *_dff_* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $core_clock_net
    incr core_flops
  }
}
spare_progress "[llength $spares] core spare cells, $core_flops flip-flops on core_clk"

# Place fab_clk spare flip-flops beside the AHB slave
# The group stands at the centre of the slave's fab_clk registers, with its
# flip-flops on the fab_clk root net.
set fabric_clock_net [[$block findBTerm fab_clk] getNet]
set slave_x 0
set slave_y 0
set slave_count 0
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [spare_centre $inst] x y
  set slave_x [expr {$slave_x + $x}]
  set slave_y [expr {$slave_y + $y}]
  incr slave_count
}
if {$slave_count == 0} {
  utl::error FLW 92 "no register of the AHB slave u_regs found"
}
set fabric_x [expr {round($slave_x / $slave_count)}]
set fabric_y [expr {round($slave_y / $slave_count)}]
set fabric_column ""
foreach {column_name low high} $logic_columns {
  if {$fabric_x >= $low && $fabric_x < $high} {
    set fabric_column $column_name
  }
}
if {$fabric_column eq ""} {
  utl::error FLW 94 "the AHB slave's centre lies in no logic column"
}

# Number the fabric group 90 in its column, apart from the core groups
set fabric_kinds [list dff DFFHQNx1_ASAP7_75t_R $::env(SPARE_FABRIC_FLOPS)]
set fabric_group [spare_group spare_${fabric_column}_90 $fabric_x $fabric_y $fabric_kinds]
foreach inst $fabric_group {
  if {[string match *_dff_* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $fabric_clock_net
  }
}
spare_progress "fabric group spare_${fabric_column}_90 of [llength $fabric_group] cells beside the AHB slave ($slave_count registers)"
