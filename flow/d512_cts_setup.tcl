# bvhb_512 clock tree setup

source [file join [file dirname [info script]] cts_setup.tcl]

# Take the spare flip-flops off their clock roots
# The tree builder would give them leaves of their own, which cost revision D
# 0.26 mW. They join the nearest leaf of their clock once the tree is built.
set ::spare_clock_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_dff_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [$clock_pin getNet]
  if {$root eq "NULL"} {
    utl::error FLW 96 "spare flip-flop [$inst getName] has no clock"
  }
  lappend ::spare_clock_roots [$inst getName] [$root getName]
  $clock_pin disconnect
}
puts "cts: [expr {[llength $::spare_clock_roots] / 2}] spare flip-flops taken off their clock roots"
