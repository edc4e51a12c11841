# Layout picture of the revision C changes

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(REVC_IMAGE_DEF)

# Read the spares and the changed nets that the ECO listed
proc read_column {path column} {
  set values {}
  set handle [open $path]
  gets $handle
  while {[gets $handle line] >= 0} {
    lappend values [lindex [split $line "\t"] $column]
  }
  close $handle
  return $values
}
set spare_names [read_column $::env(REVC_IMAGE_SPARES) 1]
set spare_use [read_column $::env(REVC_IMAGE_SPARES) 3]
set changed_nets [read_column $::env(REVC_IMAGE_NETS) 0]

# Marks with their highlight group and legend colour
# The viewer gives each highlight group a fixed colour; other cells stay grey.
set kinds {
  used   4 #ff0000 {used spares}
  unused 1 #ffff00 {spares left}
  nets   5 #00c000 {changed nets (lines)}
  pins   3 #ff00ff {cells with a moved pin}
}

proc draw_picture {} {
  global spare_names spare_use changed_nets kinds
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Mark the spares, the changed nets and the cells on them
  set box {}
  set used 0
  foreach spare $spare_names use $spare_use {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
      error "spare $spare is not in the layout"
    }
    if {$use ne "no"} {
      gui::highlight_inst $spare 4
      incr used
      lappend box [$inst getBBox]
    } else {
      gui::highlight_inst $spare 1
    }
  }
  set moved 0
  foreach net_name $changed_nets {
    set net [$block findNet [string map {\\ {}} $net_name]]
    if {$net eq "NULL"} {
      error "net $net_name is not in the layout"
    }
    gui::highlight_net [$net getName] 5
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 3
        incr moved
      }
    }
  }
  puts "revc_image: $used used spares, [expr {[llength $spare_names] - $used}] left, [llength $changed_nets] changed nets"

  # Show cells, macros and the changed nets' wires
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # Frame the used spares with room for the counter and the reset synchronizer
  set x_min [tcl::mathfunc::min {*}[lmap b $box {$b xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap b $box {$b yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap b $box {$b xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap b $box {$b yMax}]]
  set margin $::env(REVC_IMAGE_MARGIN_UM)
  set left [expr {max(0.0, $x_min / double($micron) - $margin)}]
  set right [expr {$x_max / double($micron) + $margin}]
  set bottom [expr {max(0.0, $y_min / double($micron) - $margin)}]
  set top [expr {$y_max / double($micron) + $margin}]

  # Write the legend above the frame
  set x [expr {$left + 0.5}]
  set y [expr {$top + 2.0}]
  foreach {kind group colour label} [concat $kinds {other {} #a0a0a0 {other cells}}] {
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 12 "\u25a0"
    add_label -position [list [expr {$x + 1.5}] $y] -anchor "left center" -color #e0e0e0 -size 12 $label
    set x [expr {$x + 3.0 + 0.45 * [string length $label]}]
  }
  save_image -area [list $left $bottom $right [expr {$top + 4.0}]] -width 1000 $::env(REVC_IMAGE_OUT)
  puts "revc_image: wrote $::env(REVC_IMAGE_OUT)"
}

gui::show "draw_picture" false
