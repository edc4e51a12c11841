# Revision D after global placement

# Move the clock gates to their sinks, stitch the scan chains, add the spare cells
# The stitch removes tie cells without loads, which the spare groups' tie-high
# cells are, so the spares come after it. The spare flip-flops are plain
# flip-flops, so no chain takes them.
source [file join [file dirname [info script]] gate_places.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
