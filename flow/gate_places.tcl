# Clock gate places

# Move each clock gate to the centre of its sinks
# Gates that clock macros are left where they are, since the tree step hangs
# them on early taps. Gates whose sinks hold other gates move last, so that
# the centre counts those gates at their new places.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set ordered {}
set outer {}
foreach gate $gates {
  set inner 0
  set macros 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
      incr macros
    } elseif {[string match ICG* [$master getName]] && [$iterm getInst] ne $gate} {
      incr inner
    }
  }
  if {$macros} {
    continue
  }
  if {$inner} {
    lappend outer $gate
  } else {
    lappend ordered $gate
  }
}
set moved 0
foreach gate [concat $ordered $outer] {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 93 "clock gate [$gate getName] drives no sink"
  }
  set box [$gate getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  $gate setLocation [expr {round($x / $count - $width / 2)}] [expr {round($y / $count - $height / 2)}]
  incr moved
  puts [format "gates: %s to the centre of %d sinks, %.2f %.2f um" [$gate getName] $count \
    [expr {$x / $count / double([$block getDbUnitsPerMicron])}] [expr {$y / $count / double([$block getDbUnitsPerMicron])}]]
}
puts "gates: $moved clock gates at the centres of their sinks"
