# Before the clock tree

# Estimate clock wires on M5, where the trunk runs up the spine
set_wire_rc -clock -layer M5
