# ===========================================================================
# clock.tcl : slice clock ahead of the tree
# ===========================================================================

# Clocks stay ideal until the tree is built, which will add some 280 ps of
# insertion from the clk pin. Its wires are estimated as on M5.
set_wire_rc -clock -layer M5
