# Layout picture by unit

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(UNIT_IMAGE_DEF)

# Units with their name patterns, highlight group and legend colour
# The viewer gives each of its eight highlight groups a fixed colour. The legend
# repeats it, a little lighter for blue and dark green so that it reads on black.
# Cells that the flow added (clock tree, repair, port buffers) stay unhighlighted
# and show grey. Every other cell belongs to the top level.
set units {
  key                     {^u_key\.}              0 #00ff00
  bitonic                 {^u_bitonic\.}          1 #ffff00
  merge                   {^u_merge\.}            2 #00ffff
  emitter                 {^u_emitter\.}          3 #ff00ff
  {box store}             {^u_box_store\.}        4 #ff0000
  {key buffers}           {^u_buffer_[ab]\.}      7 #3050ff
  {control and registers} {^u_(control|regs)\.}   5 #00a000
}
set flow_cells {^(clkbuf|clkload|rebuffer|hold|split|input|output|port_buffer|load_slew|remap|wire|max_length|fanout)[0-9_]|_buf[0-9]}
set top_group 5

proc draw_picture {} {
  global units flow_cells top_group
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Sort the cells into units
  set macros {}
  array set count {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set name [$inst getName]
    set unit ""
    foreach {label pattern group colour} $units {
      if {[regexp $pattern $name]} {
        set unit $label
        break
      }
    }
    if {$unit eq "" && [regexp $flow_cells $name]} {
      incr count(flow)
      continue
    }
    if {$unit eq ""} {
      set unit "control and registers"
      set group $top_group
    }
    gui::highlight_inst $name $group
    incr count($unit)
  }
  foreach {label pattern group colour} $units {
    puts "unit_image: $label [expr {[info exists count($label)] ? $count($label) : 0}] cells"
  }
  puts "unit_image: clock tree and repair [expr {[info exists count(flow)] ? $count(flow) : 0}] cells, [llength $macros] macros"

  # Show cells and macros only
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # Label each macro with its unit and bank
  foreach inst $macros {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set name [$inst getName]
    if {[regexp {^u_buffer_([ab])\.u_bank([0-9]+)\.} $name -> buffer bank]} {
      set title "buffer [string toupper $buffer]"
    } elseif {[regexp {^u_box_store\.u_bank([0-9]+)\.} $name -> bank]} {
      set title "box store"
    } else {
      set title $name
      set bank ""
    }
    add_label -position [list $x [expr {$y + 1.5}]] -anchor center -color white -size 13 $title
    if {$bank ne ""} {
      add_label -position [list $x [expr {$y - 1.5}]] -anchor center -color white -size 13 "bank $bank"
    }
  }

  # Write the legend in a strip below the die
  # Entries are spaced by their length, at about 1.45 um a character of this font size.
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($micron)}]
  set bottom [expr {[$die yMin] / double($micron)}]
  set right [expr {[$die xMax] / double($micron)}]
  set top [expr {[$die yMax] / double($micron)}]
  set x [expr {$left + 1.0}]
  set y [expr {$bottom - 6.0}]
  foreach {label pattern group colour} [concat $units {{clock tree and repair} {} {} #a0a0a0}] {
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 16 "\u25a0"
    add_label -position [list [expr {$x + 3.5}] $y] -anchor "left center" -color #e0e0e0 -size 16 $label
    set x [expr {$x + 7.5 + 1.45 * [string length $label]}]
  }

  # Save the die and the legend strip
  set area [list [expr {$left - 2.0}] [expr {$bottom - 12.0}] [expr {$right + 2.0}] [expr {$top + 2.0}]]
  save_image -area $area -width 1600 $::env(UNIT_IMAGE_OUT)
  puts "unit_image: wrote $::env(UNIT_IMAGE_OUT)"
}

gui::show "draw_picture" false
