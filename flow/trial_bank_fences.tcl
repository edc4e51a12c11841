# Trial hook for the derivative bvhb_512, sourced by no level: fences for the
# stack's gated groups before global placement (PRE_GLOBAL_PLACE_TCL)
# Each group's flip-flops (the sinks of its clock gate) get an exclusive box of
# their own, sized to D512_BANK_DENSITY, in a grid of D512_BANK_COLUMNS columns
# centred at D512_BANK_CENTRE (um), with D512_BANK_GAP um between boxes for the
# read multiplexers. With D512_BANK_HEIGHT (um) the boxes are strips of that
# height instead of squares. runs/d512_bank_fences.rst has the trials and why
# none was adopted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach k $::env(D512_BANK_GROUPS) {
  set gate [$block findInst "u_emitter.u_stack.g_group\[$k\].u_clock_gate.u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 94 "bank regions: no clock gate for stack group $k"
  }
  set flops {}
  set area 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate} { continue }
    lappend flops $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  lappend groups [list $k $flops $area]
}
set row_height 0.27
set side 0
foreach entry $groups {
  set need [expr {sqrt([lindex $entry 2] / $::env(D512_BANK_DENSITY))}]
  if {$need > $side} { set side $need }
}
set side [expr {ceil($side / $row_height) * $row_height}]
# A set height makes strips instead of squares, each as wide as its largest group needs
set box_height $side
set box_width $side
if {[info exists ::env(D512_BANK_HEIGHT)] && $::env(D512_BANK_HEIGHT) > 0} {
  set box_height [expr {round($::env(D512_BANK_HEIGHT) / $row_height) * $row_height}]
  set most 0
  foreach entry $groups { if {[lindex $entry 2] > $most} { set most [lindex $entry 2] } }
  set box_width [expr {ceil($most / $::env(D512_BANK_DENSITY) / $box_height / 0.054) * 0.054}]
}
set columns $::env(D512_BANK_COLUMNS)
set rows [expr {int(ceil([llength $groups] / double($columns)))}]
set gap $::env(D512_BANK_GAP)
lassign $::env(D512_BANK_CENTRE) cx cy
set width [expr {$columns * $box_width + ($columns - 1) * $gap}]
set height [expr {$rows * $box_height + ($rows - 1) * $gap}]
set site 0.054
set x0 [expr {round(($cx - $width / 2) / $site) * $site}]
set gap [expr {round($gap / $site) * $site}]
set y0 [expr {round(($cy - $height / 2) / $row_height) * $row_height}]
set index 0
foreach entry $groups {
  lassign $entry k flops area
  set column [expr {$index % $columns}]
  set row [expr {$index / $columns}]
  set xl [expr {$x0 + $column * ($box_width + $gap)}]
  set yl [expr {$y0 + $row * ($box_height + $gap)}]
  set region [odb::dbRegion_create $block "stack_group_$k"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
    [expr {round(($xl + $box_width) * $dbu)}] [expr {round(($yl + $box_height) * $dbu)}]
  set group [odb::dbGroup_create $region "stack_group_$k"]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "bank regions: stack group %d, %d flip-flops, %.1f um2, box %.2f %.2f %.2f %.2f" \
    $k [llength $flops] $area $xl $yl [expr {$xl + $box_width}] [expr {$yl + $box_height}]]
  incr index
}
