# Revision D global route setup

source [file join [file dirname [info script]] global_route_setup.tcl]

# Free a little more of M6 at buffer A's pin edge
# Revision D's netlist packs the buffer A write bus and run words into the same
# gcells at the macros' west edge, which overflowed by three M6 tracks with the
# block's 15% reserve. M6 holds no cell or macro pins, so 10% is left for vias.
set_global_routing_layer_adjustment M6 0.10
