.. ===========================================================================
.. r06_slice_routing_open.rst : slice routing attempts, not yet closed
.. ===========================================================================

=======================================
Run 6: Slice Routing, Not Yet Closed
=======================================

1 What Was Seen
===============

The slice was taken from its clock tree stage into global and detailed
routing on M2 to M5 in several runs between commits 7aa0698 and e63919f.
None reached a clean route, and none of their settings is committed.

* At 66% utilization the detailed route ended with some 6,000 violations,
  nearly all in the channels between the memory columns and at their
  mouths on the pin band.
* At 64%, which widens each channel by about 1.3 um, global routing with
  full track capacity left no overflow, but any capacity cut overflowed
  the channels. The detailed route came down to about 50 violations in
  one run and climbed back to 500 to 700 in others (shorts and spacing on
  M2 to M5, cut spacing on V3 and V4).
* Timing read at global route was -455 ps before repair and -197 ps
  after it, against +46 ps at placement, which points at detours round
  the columns rather than at the logic.
* Runs that turned the memory columns so that pins face other channels
  gave 50,000 to 200,000 violations at the first pass and were dropped.

2 Cause
=======

Each 256x128 memory has some 265 signal pins on one 84 um edge, on M4, and
the channel in front of it is 10 to 14 um wide. All of those wires must
leave the channel vertically on M3 or M5, because no horizontal wire can
cross a column, and the same channels hold the logic of the stage that
reads the memories. The pin access and the vertical escape together ask
for more tracks than a channel has at these widths.

3 Next
======

The channels need to be widened for the pin escape, either by a lower
starting utilization or by narrower logic regions in front of the pins.
The run banks already share one write-data bus, but it must still reach
the pin edge of every bank. The cost of each change in die area is to be
weighed against the 66% target. Until the slice routes, the top is
built on slice views from the slice's clock tree stage.
