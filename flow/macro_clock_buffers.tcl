# Macro clock buffers

# Drive each macro clock gate from a buffer beside its tap
# A gate hung on an early tap brings its long wire onto that tap, which makes
# every register below the tap late. The buffer leaves only a short stub there.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength [macro_clock_pins [[$inst findITerm GCLK] getNet]]] == 0} {
    continue
  }
  set tap_driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_driver [$iterm getInst]
    }
  }
  if {$tap_driver eq ""} {
    utl::error FLW 32 "no driver on the clock of [$inst getName]"
  }
  lassign [$tap_driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net]
  puts "cts: [$inst getName] behind a buffer beside [$tap_driver getName]"
  incr buffered
}
if {$buffered == 0} {
  utl::error FLW 33 "no macro clock gate found to buffer"
}
detailed_placement
estimate_parasitics -placement
