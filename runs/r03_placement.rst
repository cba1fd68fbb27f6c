.. ===========================================================================
.. r03_placement.rst : first placements of the slice and the top
.. ===========================================================================

=====================================
Run 3: First Placement of Both Levels
=====================================

1 Slice
=======

The first timing-driven placement of the slice (commit 3f9ab6c, 32
contexts) ended at -62 ps of setup slack at SS with ideal clocks. The
worst paths ran between logic channels on opposite sides of a macro
column. The macros block M1 to M4, and the slice's only other layer, M5,
runs north to south, so no wire can cross a column except in the pin band
along the south edge. The placer models straight wires, so it placed the
two ends of such nets as if they could cross, and the repair timed them the
same way.

Two changes followed (commits 0f5aa05 and e0e7368). Each stage and its
memory wrappers are held to the channel facing their macros' pins during
global placement, and any net still joining two channels gets a buffer at
the foot of the far channel in the pin band (528 buffers). Nets that cross
a column fell from 411 to a handful.

2 Top
=====

The top was placed with the slices as blocks from the placed slice's
abstract (commit 0aaa9e4). The worst flop-to-flop path, +13 ps, is the
synchronised core reset fanning out to the request arbiters across the
die. One run before the reserved burst bits were dropped from the lanes
showed -7.2 ps from a request skid buffer through the key hash and an
arbiter to its credit counter, which is the path to watch.

3 Results
=========

The following table gives the placed figures at SS, 5% OCV, 27 ps
uncertainty and ideal clocks.

=============================== ============== ============== ==============
Figure                          slice, before  slice, after   top
=============================== ============== ============== ==============
Commit                          3f9ab6c        c2e7ecb        0aaa9e4
Worst setup slack               -62 ps         +46.3 ps       +2.6 ps
Total negative slack            n/a            0              0
Placed cells                    n/a            21,326         56,997
Utilization                     n/a            67.8%          spine 26.6%
SLVT share                      n/a            4.1%           6.0%
=============================== ============== ============== ==============

The top's worst item is the scan_out[7] port against its 20 ps functional
budget. Hold, the clock trees and routing were not judged in this run.
