# Layout picture of the revision B changes

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(REVB_IMAGE_DEF)

# Read the change list that the ECO wrote
set changes [dict create]
set handle [open $::env(REVB_IMAGE_CHANGES)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] cell change
  dict set changes $cell $change
}
close $handle

# Changes with their highlight group and legend colour
# The viewer gives each highlight group a fixed colour; unchanged cells stay grey.
set kinds {
  added   4 #ff0000 {added cells}
  spare   1 #ffff00 {spare cells}
  resized 3 #ff00ff {resized or moved cells}
  moved   3 #ff00ff {}
}
set groups [dict create]
foreach {kind group colour label} $kinds {
  dict set groups $kind $group
}

proc draw_picture {} {
  global changes kinds groups
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Highlight the changed cells
  array set count {}
  dict for {cell change} $changes {
    if {$change eq "removed" || [$block findInst $cell] eq "NULL"} {
      continue
    }
    gui::highlight_inst $cell [dict get $groups $change]
    incr count($change)
  }
  foreach change {added spare resized moved} {
    puts "revb_image: $change [expr {[info exists count($change)] ? $count($change) : 0}] cells"
  }

  # Show cells and macros only
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # Write the legend in a strip below the die
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($micron)}]
  set bottom [expr {[$die yMin] / double($micron)}]
  set right [expr {[$die xMax] / double($micron)}]
  set top [expr {[$die yMax] / double($micron)}]
  set x [expr {$left + 1.0}]
  set y [expr {$bottom - 6.0}]
  foreach {kind group colour label} [concat $kinds {other {} #a0a0a0 {unchanged cells}}] {
    if {$label eq ""} {
      continue
    }
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 16 "\u25a0"
    add_label -position [list [expr {$x + 5.0}] $y] -anchor "left center" -color #e0e0e0 -size 16 $label
    set x [expr {$x + 10.0 + 2.2 * [string length $label]}]
  }

  # Save the die and the legend strip
  set area [list [expr {$left - 2.0}] [expr {$bottom - 12.0}] [expr {$right + 2.0}] [expr {$top + 2.0}]]
  save_image -area $area -width 1200 $::env(REVB_IMAGE_OUT)
  puts "revb_image: wrote $::env(REVB_IMAGE_OUT)"
}

gui::show "draw_picture" false
