# Lane clock settings

# Estimate clock wires on M5, where the tree is routed. The kit's blended
# value (51 ohm/um) is more than twice that.
set_wire_rc -clock -layer M5
