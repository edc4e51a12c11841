# Global route setup

# Price clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
