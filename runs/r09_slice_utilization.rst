.. ===========================================================================
.. r09_slice_utilization.rst : slice floorplan towards the planned 66%
.. ===========================================================================

==========================================
Run 9: Slice Utilization, 64.45% Routed
==========================================

The trials of this run stand in commits 92d657f to 7e67ff1, which are
joined to the main history by a merge that keeps the main files. None
was adopted: the slice of record keeps the floorplan of commit a98c25a
at 60.5%, and the utilization stays a pending item.

1 Cause
=======

The slice was taken from synthesis to its clock tree stage and then
routed globally, on four threads, at 60.5% (commit a98c25a, for the
reference), at 65% and at 66%. Detailed routing, sign-off and the top
were not run. At 66% with the floorplan of commit a98c25a the route
failed where the earlier 64% trial had failed, in the pin band below the
middle-east column. The router's own count gave the reason: 885 nets
must cross the edge of the area from (0.0, 0.0) to (57.6, 196.8) um,
across which it counts 694 tracks at these settings.

The macros block M1 to M4, so a horizontal wire between the halves can
only pass through the band below the columns. A count of the nets with
pins west and east of the middle-east column, followed through the
inserted buffers to the modules at their ends
(``scripts/channel_crossings.tcl``), showed two sources. About 460 nets
must cross: the run stage's results to the address stage (about 170),
the update pipeline on its way to the validity banks (about 150 to 210),
the write-backs and the context reads, the clock and the scan ends. About
400 more came from cells and pins in the band below the column itself.
The contexts (1,582 um2, the largest module), the issue logic and the
update unit had no room outside the band and the open area below the
east column, and spread along the whole band. The burst, event and scan
pins stood below the middle-east column, apart from the logic that
drives them.

Once the band was relieved, the channels' vertical tracks set the limit.
Each channel carries the write data that its stacked memories share (256
wires along the validity banks, 128 along the four run banks) and the
read data down to the stage that reads it. Measured at the clock tree
stage, the nets that must pass a height in each channel hardly change
with the floorplan (about 495 at the west channel's mouth, 463 in the
middle channel and 560 beside the validity banks). At 66% the channels
are 10.9, 11.4 and 13.1 um wide, which holds 400 to 480 wires at the
route's share of tracks kept in hand.

2 Fix
=====

The pins now lie below the logic that reads or drives them: updates
below the west column and channel, requests below the middle-west column
and channel, reset and the tables' status beside the clock, and bursts,
events and scan east of the middle-east column. The nets across the
middle-west column's band fell from 767 to 622. The pin band grew from
25 to 27 um, which costs 1.3 um of core width and gives the band 720
tracks in place of 685. Global routing keeps a tenth of M5 in hand in
place of a quarter. No cell pin lies on M5, and the memories' pins are
on M4, so the share kept for pin access went unused on that layer, while
at 64.45% M3 was 58% used and M5 31%. The top already routes with a tenth on every
layer. At 0.64 (64.45% measured) the route then ends with no gcell edge
short of tracks.

The router then reported 4,832 gcell edges over the adjusted capacity
by 7,458 tracks in all, each with free tracks left, and its tightest area
at (88.9, 151.6) to (91.2, 153.9) um at 135% of what detailed routing can
fill, with 7.8% of the slice above 100%.

Three changes did not help. Holding the contexts to the open area below
the east column closed it to the burst queue, which was pushed west, and
4,640 nets then had to leave that area (-445 ps). A larger east channel
share (0.9, 0.9, 1.2), tried with the corner boxes below moved, took the
failure into the middle channel (114 edges short). The corner keep-out boxes of the two mirrored columns are
placed at their west corners, since the floorplan compares the
orientation MY with the DEF's name FN, although the pin side is east.
Moving them there at 66% left 46 edges short in place of 18 and cost
56 ps at the clock tree stage, so the boxes stay as they are.

3 Results
=========

The following table gives the trials by the files that made them. The
nets across each column are counted through its middle, so that the
band's own cells below it count too. Slack is setup at SS on the global
routes, before and after the route stage's repair.

======= ====================== ===== ============ ======== ========= ============ ========= ================
Trial   Files                  Util  Core (um)    Short    Overflow  Across 1 / 2 Over 100% WNS (ps)
======= ====================== ===== ============ ======== ========= ============ ========= ================
T0      a98c25a                60.47 131.3 x194.4 0        8,124     799 / 811    7.4%      -98.3 / -13.8
T1      92d657f, 0.655         66.10 120.1 x194.4 29       18,907    767 / 868    12.0%     -197.8
T2      e5655fa                66.10 120.1 x194.4 59       15,919    622 / 811    10.2%     -203.3
T3      e5655fa, contexts SE   66.10 120.1 x194.4 24,027   186,270   674 / 899    29.5%     -445.4
T4      fec6101                66.09 118.8 x196.6 18       14,421    634 / 845    9.4%      -143.6
T5      fec6101, shares, boxes 66.09 118.8 x196.6 114      15,790    649 / 844    10.5%     -110.8
T6      fec6101, corner boxes  66.09 118.8 x196.6 46       14,240    661 / 824    9.7%      -220.7
T9      10eaeff                66.09 118.8 x196.6 14       11,398    634 / 845    9.3%      -290.4
T10     d5cf6bd                65.14 120.5 x196.6 19       9,124     650 / 817    9.2%      -139.4
T11     b2f6039                64.45 121.8 x196.6 0        7,458     599 / 804    7.8%      -126.6 / -9.2
======= ====================== ===== ============ ======== ========= ============ ========= ================

"Short" is the count of gcell edges with more wires than free tracks,
which fails the route. "Overflow" is the router's total over the share of
tracks kept in hand, which today's slice exceeds too. A trial of 0.64
with M5's quarter kept (files of fec6101 with 0.64) left nine edges
short, 8,750 tracks over, and -412 ps at the validity banks' enables.

The committed floorplan (commit b2f6039, whose later commits change only
comments and this record) compares with today's as follows.

=============================== ================ ================
Figure                          a98c25a          b2f6039
=============================== ================ ================
Utilization at the floorplan    60.47%           64.45%
Core                            131.33 x 194.40  121.82 x 196.56
Cell area at the tree stage     4,317 um2        4,327 um2
Setup at the tree stage         +10.5 ps         +8.6 ps
Setup, global routes            -98.3 ps         -126.6 ps
Setup after the route repair    -13.8 ps         -9.2 ps
Hold after the route repair     +7.4 ps          +6.5 ps
Hold buffers, route repair      889              1,303
Edges short after repair        0                4
=============================== ================ ================

4 Open
======

* 66% is not reached. With the pins and band of this run and a tenth of
  M5 in hand, 66.1% still leaves 14 edges short, on the channels'
  vertical tracks beside the validity banks and in the lower middle
  channel, and 65.1% leaves 19. At the quarter kept in hand the
  channels' measured demand asks for about 5 um more width in all than
  66% leaves them, with four columns on the north edge.
* The route stage's incremental route after repair leaves four gcell
  edges short near (88.9, 149.3) um, at the validity banks, and warns
  without failing. The repair added 1,303 hold buffers against 889 today.
* Detailed routing, its ECO and sign-off were not run on this floorplan.
  The smaller M5 share and the narrower channels may bring back the
  violations that run r06 saw at the channel mouths.
* The floorplan check passes the utilization within its tolerance but
  fails while the row floorplan_slice_utilization stays listed as
  pending. The top was not rebuilt on the new slice outline.

5 Detailed Route at 64.45%
==========================

The files of commit b2f6039, built from synthesis with the pinned 12
threads, routed in 2,188 s and left 66 violations (32 shorts, 14 end-of-line
keep-outs, 11 cut spacings, 6 end-of-line spacings, 2 corner spacings, 1
metal spacing), so the ECO stage refused the route. They lie in the east
channel beside the validity banks (x 80 to 90 um, at y 120, 150 and 190
um: 42), at the middle channel's mouth (x 40 to 60 um, y 20 to 40 um: 20)
and in the west channel beside the level-1 banks (4). Setup after the
route stage was -32.1 ps (TNS -75.6 ps), hold +6.6 ps, and hold buffers
took 5.56% of the cell area. The floorplan is therefore not adopted; the
east channel's vertical tracks are the first place to cure.

6 Outcome
=========

Three floorplans have now missed 66% for the same cause, the channels'
vertical tracks beside the stacked memories. The plan's outline (run 6)
left some 6,000 violations at 66% and 50 to 700 at 64% after detailed
routing. Pins by consumer with a wider pin band and a tenth of M5 in hand
(this run) did not route globally at 66% or 65.1%. The same floorplan at
64.45% routed globally but left 66 violations after detailed routing.
The pending row keeps the best signed-off figure, 60.5%, with this cause.
A fourth attempt needs about 5 um more channel width at the same area,
which means another macro arrangement than four full-height columns, and
so a change of the plan.
