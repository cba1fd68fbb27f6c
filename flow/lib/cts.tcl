# ===========================================================================
# cts.tcl : clock tree, repair at both corners, legalisation
# ===========================================================================

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# The level's clock script builds the tree.
source flow/$level/clock.tcl

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup first at SS, then hold at FF with a little margin, since hold
# inside the slice reads a few ps worse in flat timing at the top.
if {$channel_buffers} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
} else {
  repair_timing -setup -setup_margin $setup_margin
}

set before_hold [lmap inst [[block] getInsts] { $inst getName }]
if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $hold_cells]} {
  set_dont_use $hold_cells
}
write_hold_cells $before_hold $build_dir/4_cts.hold_cells

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_tree 4_cts.tree
