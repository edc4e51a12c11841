# bvhb_512 clock tree repair

source [file join [file dirname [info script]] clock_arrival.tcl]

# Hang each spare flip-flop on the nearest leaf of its clock
# A leaf is a net of the tree ahead of every clock gate, in the clock's own
# polarity, that already clocks registers. The nearest is the one with a
# driver or register closest to the spare, where its wire will join.
set block [ord::get_db_block]
set leaves [dict create]
foreach {name root_name} $::spare_clock_roots {
  if {[dict exists $leaves $root_name]} {
    continue
  }
  set found {}
  foreach tap [clock_taps [$block findNet $root_name]] {
    lassign $tap net parity driver
    if {$parity != 0} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master_name]} {
        lappend points [[$iterm getInst] getLocation]
      }
    }
    if {[llength $points] > 0} {
      lappend found [list $net [concat [list [$driver getLocation]] $points]]
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 97 "no leaf of $root_name clocks a register"
  }
  dict set leaves $root_name $found
}
set farthest 0
set near 0
set near_limit [ord::microns_to_dbu 10]
foreach {name root_name} $::spare_clock_roots {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf net points
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  [$inst findITerm CLK] connect $best
  set farthest [expr {max($farthest, $best_distance)}]
  if {$best_distance <= $near_limit} {
    incr near
  }
}
puts [format "cts: %d spare flip-flops on existing leaves, %d within 10 um of their leaf, the farthest %.1f um" \
  [expr {[llength $::spare_clock_roots] / 2}] $near [expr {$farthest / double([$block getDbUnitsPerMicron])}]]

source [file join [file dirname [info script]] cts_repair_1200.tcl]
