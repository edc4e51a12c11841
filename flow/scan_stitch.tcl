# Scan chain stitching

set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Net that feeds the chain from an input port, past a port buffer if the flow put one there
proc input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Drive an output port from a chain's last stage in place of its tie cell, keeping port buffers
proc drive_port {bterm net} {
  set block [ord::get_db_block]
  set load ""
  set current [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      break
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 21 "[$bterm getName] is driven by [$inst getName], not by a tie cell"
    }
    set load [$inst findITerm A]
    set current [$load getNet]
  }
  if {$load eq ""} {
    foreach iterm [$current getITerms] {
      $iterm disconnect
    }
    $bterm disconnect
    $bterm connect $net
  } else {
    $load disconnect
    $load connect $net
  }

  # Remove tie cells left without loads
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set tie_net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL" || ([llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
}

# Order one group along a loop: north up its west half, south down its east half
proc loop_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Sort the scan flops by clock domain, with their placed centres
set domains [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 20 "[$inst getName] is clocked from '$root', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut each domain into chains of equal length, west to east
set chains {}
foreach {domain count first} [list core_clk $::env(SCAN_CHAINS_CORE) 0 fab_clk $::env(SCAN_CHAINS_FABRIC) 15] {
  set flops [lsort -real -index 1 [dict get $domains $domain]]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set begin [expr {$i * $total / $count}]
    set end [expr {($i + 1) * $total / $count - 1}]
    lappend chains [expr {$first + $i}] $domain [loop_order [lrange $flops $begin $end]]
  }
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so every stage inverts the shifted data.
foreach {chain domain members} $chains {
  set insts {}
  foreach member $members {
    lappend insts [lindex $member 0]
  }

  # Keep a synchronizer's first stage off the end of the chain
  # A synchronizer of several bits puts its first stages side by side, so the last
  # flop that is no first stage moves to the end.
  if {[string match *first_stage* [[lindex $insts end] getName]]} {
    set index [expr {[llength $insts] - 1}]
    while {$index >= 0 && [string match *first_stage* [[lindex $insts $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      utl::error FLW 22 "chain $chain holds only synchronizer first stages"
    }
    set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
  }

  set previous [input_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $output connect $previous
    }
  }

  # Drive scan_out from the last stage
  set last [lindex $insts end]
  drive_port [$block findBTerm "scan_out\[$chain\]"] [[$last findITerm QN] getNet]
  puts "scan: chain $chain on $domain, [llength $insts] flops, ends at [$last getName]"
}
