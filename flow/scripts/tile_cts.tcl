# Tile clock tree set-up

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree routes mostly on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
