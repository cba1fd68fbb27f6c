.. ===========================================================================
.. r07_slice_routed.rst : slice routed clean and met on extracted routes
.. ===========================================================================

=======================================
Run 7: Slice Routed and Timing Met
=======================================

1 Cause
=======

The slice was taken through routing at 60.5% utilization, core
131.3 x 194.4 um, in trial runs from the same clock tree database. Each
result below is on the kit's extraction, read for each corner.

* With the memories of a column abutting, the first routes ended with
  8 to 44 violations at the memories' bottom edges: the lower memory's top
  VDD stripe on M4 came within 0.048 um of the upper one's VSS stripe, and
  wires to the upper memory's lowest pins broke spacing to the lower one.
* With clock nets free to take any layer, the flops' arrival spread at SS
  grew from 23 ps at the tree to 44 ps, and setup missed by 81 ps. On M4
  and M5, which the tree's estimate assumes, setup missed by 47 ps.
* Timing repair on the global routes brought setup to -7 ps at two input
  port endpoints, whose hold buffers and early capture clock take the
  room.
* Every repair that added cells after routing (slew buffers, the scan
  enable tree) ended with 19 to 23 violations, all at the mouth of the
  middle channel below run bank 2's pin corner, where global routing had
  asked for up to 145% of the tracks.

2 Fix
=====

Stacked memories stand 0.48 um apart. Clock nets route on M4 and M5.
Slew is repaired on the global routes with 15% of the limit in hand and
the scan enable's case lifted, and timing is repaired there at both
corners. The placer keeps cells out of a 6 x 4 um box in the pin band
below each column's west corner. A last ECO stage repairs what the
extracted routes still show and routes the changed nets again.

3 Results
=========

The following table gives the final stage of the two last trials and of
the committed flow, all from commit b228dd6's scripts or their trial
settings.

=============================== ============= ============= =============
Figure                          No corner box Corner box    Committed
=============================== ============= ============= =============
Router violations               0             0             0
Setup WNS, SS, extracted        -52.4 ps      +10.9 ps      +8.6 ps
Hold WNS, FF, extracted         +6.5 ps       +7.3 ps       +7.6 ps
ECO                             not run       19 violations 17 nets, 0
Hold cells, share of cell area                              4.69%
Flop arrival spread, SS / FF                                47.7 / 24.5 ps
=============================== ============= ============= =============

The ECO of the committed flow changed 17 nets (five slew buffers, five
resized cells) and the router closed them with no violation. The arrival
spread inside the slice is 47.7 ps at SS against 60 ps allowed.
