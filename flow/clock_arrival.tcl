# Clock arrival procedures

# Return a pin's rising-edge clock arrival, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 30 "no $clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Collect the clock pins of macros below a net, through buffers and inverters
proc macro_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [macro_clock_pins [$output getNet]]]
        }
      }
    }
  }
  return $found
}

# List the nets of a clock tree ahead of any clock gate, with their polarity and driver
proc clock_taps {root} {
  set taps {}
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} {
        continue
      }
      set next_parity [expr {$kind eq "INV" ? 1 - $parity : $parity}]
      lappend taps [list $next $next_parity $inst]
      lappend queue $next $next_parity
    }
  }
  return $taps
}
