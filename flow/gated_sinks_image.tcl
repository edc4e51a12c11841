# Layout picture of gated sinks by clock gate

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(REVD_IMAGE_DEF)

# Kinds of gate with their name pattern, highlight group and legend colour
# The viewer gives each of its eight highlight groups a fixed colour. The legend
# repeats it, a little lighter for the dark groups so that it reads on black.
# Flip-flops behind a phase gate alone, or behind no gate, are left grey.
# Flip-flops take the kind of the nearest gate above them, so a flip-flop behind
# a stack group gate is a stack flip-flop even though the emit phase gate is above it.
set kinds {
  stack    {^u_emitter\.u_stack\.g_group}                   0 #00ff00 {stack groups}
  buffers  {^u_buffer_[ab]\.u_(read|request)_data_clock}    1 #ffff00 {key buffers}
  queues   {^u_merge\.u_queue_[ab]\.}                       2 #00ffff {merge queues}
  fetch    {^u_emitter\.u_fetch\.}                          3 #ff00ff {emitter fetch}
  store    {^u_(box_store|bitonic)\.}                       4 #ff0000 {box store and bitonic}
  phase    {^u_(bitonic|merge|emit)_clock_gate\.}          -1 #808080 {phase gates only (grey)}
  other    {}                                               7 #5070ff {other gates}
  ungated  {}                                              -1 #808080 {no gate (grey)}
}
set flop_masters {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}
set buffer_masters {^(BUF|INV|CKINV|HB)}

# Sinks below a clock net, through buffers and inverters, as far as the next gate
proc clock_sinks {net} {
  global flop_masters buffer_masters
  set sinks {}
  set gates {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $buffer_masters $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend gates $inst
      } elseif {$pin in {CLK clk} && ([regexp $flop_masters $master] || [[$inst getMaster] isBlock])} {
        lappend sinks $inst
      }
    }
  }
  return [list $sinks $gates]
}

proc centre {inst micron} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
              [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc draw_picture {} {
  global kinds flop_masters
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Colour the sinks of every gate by the gate's kind
  array set count {}
  set gated [dict create]
  set marks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
      continue
    }
    set name [$inst getName]
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      set ::failure "gate $name has an open GCLK"
      return
    }
    foreach {kind pattern group colour label} $kinds {
      if {$pattern eq "" || [regexp $pattern $name]} {
        break
      }
    }
    lassign [clock_sinks $net] sinks nested
    if {[llength $sinks] + [llength $nested] == 0} {
      set ::failure "gate $name has no sinks"
      return
    }

    # Measure how far the sinks lie from the gate
    lassign [centre $inst $micron] gate_x gate_y
    set sum 0.0
    set far 0.0
    set xs {}
    set ys {}
    set centre_x 0.0
    set centre_y 0.0
    foreach sink $sinks {
      if {![[$sink getMaster] isBlock]} {
        if {$group >= 0} {
          gui::highlight_inst [$sink getName] $group
        }
        dict set gated [$sink getName] 1
        incr count($kind)
      }
      lassign [centre $sink $micron] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      set sum [expr {$sum + $distance}]
      set far [expr {max($far, $distance)}]
      lappend xs $x
      lappend ys $y
      set centre_x [expr {$centre_x + $x / [llength $sinks]}]
      set centre_y [expr {$centre_y + $y / [llength $sinks]}]
    }
    if {[llength $sinks] > 0} {
      set xs [lsort -real $xs]
      set ys [lsort -real $ys]
      set offset [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]
      puts [format "gated_sinks_image: %-58s %-7s sinks %4d gates %2d mean %5.1f max %5.1f off centre %5.1f box %5.1f x %5.1f um" \
                [string map {\\ {}} $name] $kind [llength $sinks] [llength $nested] [expr {$sum / [llength $sinks]}] \
                $far $offset [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
    } else {
      puts [format "gated_sinks_image: %-58s %-7s sinks %4d gates %2d" [string map {\\ {}} $name] $kind 0 \
                [llength $nested]]
    }
    lappend marks $gate_x $gate_y $colour
  }

  # Count the flip-flops that no gate clocks
  # They stay grey with the other cells, and so do the spare flip-flops.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $flop_masters [[$inst getMaster] getName]] && ![dict exists $gated $name]
        && ![string match spare_* $name]} {
      incr count(ungated)
    }
  }
  foreach {kind pattern group colour label} $kinds {
    puts "gated_sinks_image: $label [expr {[info exists count($kind)] ? $count($kind) : 0}] flip-flops"
  }

  # Show cells and macros only
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # Mark each gate with a diamond in its kind's colour, outlined in white
  foreach {x y colour} $marks {
    add_label -position [list $x $y] -anchor center -color $colour -size 14 "\u25c6"
    add_label -position [list $x $y] -anchor center -color white -size 14 "\u25c7"
  }

  # Label each macro with its unit and bank
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [centre $inst $micron] x y
    set name [$inst getName]
    if {[regexp {^u_buffer_([ab])\.u_bank([0-9]+)\.} $name -> buffer bank]} {
      set title "buffer [string toupper $buffer] bank $bank"
    } elseif {[regexp {^u_box_store\.u_bank([0-9]+)\.} $name -> bank]} {
      set title "box store bank $bank"
    } else {
      set title $name
    }
    add_label -position [list $x $y] -anchor center -color white -size 13 $title
  }

  # Write the legend in two rows below the die
  # Entries are spaced by their length, at about 1.45 um a character of this font size.
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($micron)}]
  set bottom [expr {[$die yMin] / double($micron)}]
  set right [expr {[$die xMax] / double($micron)}]
  set top [expr {[$die yMax] / double($micron)}]
  set entries {}
  foreach {kind pattern group colour label} $kinds {
    lappend entries "\u25a0" $colour $label
  }
  lappend entries "\u25c7" white "clock gate"
  set x [expr {$left + 1.0}]
  set y [expr {$bottom - 6.0}]
  set index 0
  foreach {symbol colour label} $entries {
    if {$index == 5} {
      set x [expr {$left + 1.0}]
      set y [expr {$bottom - 13.0}]
    }
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 16 $symbol
    add_label -position [list [expr {$x + 3.5}] $y] -anchor "left center" -color #e0e0e0 -size 16 $label
    set x [expr {$x + 7.5 + 1.45 * [string length $label]}]
    incr index
  }

  # Save the die and the legend strip
  set area [list [expr {$left - 2.0}] [expr {$bottom - 18.0}] [expr {$right + 2.0}] [expr {$top + 2.0}]]
  save_image -area $area -width 2000 $::env(REVD_IMAGE_OUT)
  puts "gated_sinks_image: wrote $::env(REVD_IMAGE_OUT)"
}

# Fail after the viewer closes, because an exit inside it ends the tool with status 0
gui::show "draw_picture" false
if {[info exists ::failure]} {
  puts "gated_sinks_image: $::failure"
  exit 1
}
