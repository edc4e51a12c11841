# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable port
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "scan_en has no net"
}

# Swap each flip-flop for its scan twin, keeping its name and nets
# The twins have two more pins, so the master cannot be swapped in place.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan twins"

# Stop on a register without a twin
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend kept [$inst getName]
  }
}
if {[llength $kept] > 0} {
  utl::error FLW 11 "[llength $kept] registers have no scan twin: [lrange $kept 0 9]"
}

# Tie every clock gate's test enable to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    puts "scan: [$inst getName] test enable moved to scan_en"
  }
  incr gates
}
puts "scan: $gates clock gates enabled by scan_en"

# Read the constraints again for the new instances
# Exceptions that name register pins were dropped with the swapped instances.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
