# Clock wire estimate

# Estimate clock wires as M5, where the tree runs. The platform's clock figure of
# 51 ohm/um is that of the lowest layers, and a tree built to it comes out far slower
# than it needs to be.
set_wire_rc -clock -layer M5
