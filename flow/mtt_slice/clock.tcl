# ===========================================================================
# clock.tcl : slice clock wires and tree
# ===========================================================================

# Clock wires are estimated as on M5, where the tree's trunks run, in place
# of the kit's mean figure, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
if {$stage ne "cts"} return

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------
# One tree from the clk pin at the centre of the south edge, which the
# clock gates' branches join at their own depth. The memories are kept off
# it, since the tree builder would give them a branch of their own, clocked
# apart from the registers or deepening the whole tree.
set macro_clocks [take_macro_clocks $tree_macros $tree_macro_pin]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew

# ---------------------------------------------------------------------------
# Memory clocks
# ---------------------------------------------------------------------------
# Each memory is then clocked at the registers' mean arrival at SS.
estimate_parasitics -placement
set arrivals [flop_clock_arrivals slow]
set lates [lmap {pin times} $arrivals { lindex $times 1 }]
hang_macro_clocks $macro_clocks $tree_macro_buffer \
  [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] slow
