# bvhb_512 after global placement

# Move the clock gates to their sinks, stitch the scan chains, add the spare cells
# As in revision D the spares come after the stitch, which removes unloaded tie
# cells. Only the spare columns differ, since the derivative has fewer macro columns.
source [file join [file dirname [info script]] gate_places.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares_512.tcl]
