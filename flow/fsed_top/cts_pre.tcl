# clock wires
# The tree is routed on M4 to M7. Its estimate takes M5 (19 ohm/um) instead of
# the platform's 51 ohm/um, which would size the tree for wires twice as slow.
set_wire_rc -clock -layer M5
