# Clock wires on M5

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and M6 at about 19, so the tree builder is given M5's values.
set_wire_rc -clock -layer M5
