# bvhb_512 pictures by unit and of the congestion at the buffer column

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(D512_IMAGE_DEF)

# Route globally for the congestion maps
# A routed DEF is routed again here, with the flow's layers and its M6 reserve.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
global_route -allow_congestion

# Units with their name patterns, highlight group and legend colour
# Flow cells (clock tree, repair, port buffers) stay grey, and every other
# cell belongs to the top level.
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

proc draw_pictures {} {
  global units flow_cells top_group
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Colour the cells by unit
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
    puts "d512_image: $label [expr {[info exists count($label)] ? $count($label) : 0}] cells"
  }
  puts "d512_image: clock tree and repair [expr {[info exists count(flow)] ? $count(flow) : 0}] cells, [llength $macros] macros"

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true

  # Label the macros
  foreach inst $macros {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    switch -glob [$inst getName] {
      u_buffer_a* { set title "buffer A" }
      u_buffer_b* { set title "buffer B" }
      u_box_store* { set title "box store" }
      default { set title [$inst getName] }
    }
    add_label -position [list $x $y] -anchor center -color white -size 13 $title
  }

  # Write the legend in a strip below the die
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
  set area [list [expr {$left - 2.0}] [expr {$bottom - 12.0}] [expr {$right + 2.0}] [expr {$top + 2.0}]]
  save_image -area $area -width 1600 $::env(D512_IMAGE_DIR)/units.png
  puts "d512_image: wrote $::env(D512_IMAGE_DIR)/units.png"

  # Draw the congestion of M4, M5 and M6 over the buffer column and its pin edge
  gui::clear_highlights -1
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set column_area [list $left $bottom [expr {$left + 75.0}] $top]
  foreach layer {M4 M5 M6} {
    gui::set_heatmap Routing Layer $layer
    save_image -area $column_area -width 800 $::env(D512_IMAGE_DIR)/congestion_[string tolower $layer].png
    puts "d512_image: wrote $::env(D512_IMAGE_DIR)/congestion_[string tolower $layer].png"
  }
}

gui::show "draw_pictures" false
