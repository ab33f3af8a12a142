# Clock wire estimate

# Estimate clock wires as M5, where the tree runs. The platform's clock figure of
# 51 ohm/um is near M1's, and the tree built to it comes out far longer than it needs.
set_wire_rc -clock -layer M5
