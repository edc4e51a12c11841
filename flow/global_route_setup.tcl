# Global route setup

# Price clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Free more of M6 for the crossings of the macro columns
# East-west nets cross a macro column only on M6 (or on M2 and M4 around the stack
# ends), and at buffer A's pin edge the run words and the write bus meet in a few
# gcells that overflow by one track. M6 holds no cell or macro pins, so the
# platform's 25% reserve for pin access is cut to 15% on that layer alone.
set_global_routing_layer_adjustment M6 0.15
