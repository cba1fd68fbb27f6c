# ===========================================================================
# clock.tcl : top clock ahead of the tree
# ===========================================================================

# Clocks stay ideal until the tree is built. Its wires will run on M6 and
# M7, so their estimate is taken from M6.
set_wire_rc -clock -layer M6

# ---------------------------------------------------------------------------
# H-tree plan
# ---------------------------------------------------------------------------
# The tree will climb the south middle channel on M7 from the clock pin to
# the spine centre, run east and west on M6 to the points between columns
# 0 and 1 and between columns 2 and 3, then to the four column centres, and
# drop on M7 to the clock pins of the slices, which stand at the centre of
# each pin edge. Its buffers go on the spine centre line, which the
# floorplan keeps partly free. Here the plan is only measured: the wire
# from the clock pin to each slice's clock pin along it.
set die [[block] getDieArea]
set root_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
set root_x [$root_box xCenter]
set root_y [$root_box yCenter]
set spine_centre [expr {([$die yMin] + [$die yMax]) / 2}]

set taps {}
for {set index 0} {$index < 8} {incr index} {
  set inst [find_macro $slice_master u_slice$index]
  set pin [[$inst findITerm clk] getBBox]
  lappend taps [list [$inst getName] [$pin xCenter] [$pin yCenter]]
}
set centres [lsort -integer -unique [lmap tap $taps { lindex $tap 1 }]]
if {[llength $centres] != 4} {
  error "clock plan: the slices' clock pins stand in [llength $centres] columns, not four"
}
set west_branch [expr {([lindex $centres 0] + [lindex $centres 1]) / 2}]
set east_branch [expr {([lindex $centres 2] + [lindex $centres 3]) / 2}]

set lengths {}
foreach tap $taps {
  lassign $tap name x y
  set branch [expr {$x < $root_x ? $west_branch : $east_branch}]
  set length [expr {abs($spine_centre - $root_y) + abs($branch - $root_x) + abs($x - $branch)
    + abs($y - $spine_centre)}]
  lappend lengths [um $length]
  puts [format "clock plan: %-9s tap %9.3f %9.3f, %6.1f um of wire from the pin" $name [um $x] [um $y] [um $length]]
}
puts [format "clock plan: taps from %.1f to %.1f um" [tcl::mathfunc::min {*}$lengths] \
  [tcl::mathfunc::max {*}$lengths]]
