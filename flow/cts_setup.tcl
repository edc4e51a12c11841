# Clock tree setup

# Price clock wires on M5, where the trunks run
# The platform's clock wire value (51 ohm/um) is about three times that of M5.
set_wire_rc -clock -layer M5
