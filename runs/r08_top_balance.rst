.. ===========================================================================
.. r08_top_balance.rst : top clock balanced after routing, scan hops' setup
.. ===========================================================================

==================================================
Run 8: Top Clock Balanced After Routing
==================================================

1 Cause
=======

At commit 6a0e7ee, on the layout of b228dd6's flow:

* Flat timing of both levels at SS found the top's own registers 34.7 ps
  ahead of the slices' registers (mean late arrival 457.0 against
  491.7 ps). The tree stage had balanced the local trees to the taps plus
  the slice view's insertion on placement estimates: routed and
  extracted, the H-tree reached the taps 27 ps later than estimated, and
  the slice's registers' mean lay about 7 ps after the midpoint of the
  view's earliest and latest register. Port budgets counted from the mean
  of all registers lost as much, and a burst port's clock gate enable
  missed setup by 6.2 ps flat.
* Sign-off of the top in the functional mode missed setup by 15.0 ps on
  eight scan hops between slices: a lockup latch launches at the falling
  edge, and the slice views carry a setup check at scan_in, which they
  cannot condition on scan_en.

2 Change
========

* The slice's abstract stage writes the mean clock latency from its clock
  pin to its registers on the extracted wires at SS (239.2 ps over 6,927
  registers, midway between early and late).
* The top's ECO stage, on the extracted routed database, lengthens each
  local tree's delay chain by whole buffers (20.2 ps each at SS) until its
  registers' mean comes nearest to the taps' mean plus that latency:
  target 450.2 ps; trees at 412.2, 419.4, 422.6 and 420.6 ps took 2, 2,
  1 and 1 buffers. Hold repair then found 29 endpoints short by up to
  8.4 ps, on request ports whose registers moved later than the mean,
  and mended them with 2,012 hold buffers and 545 resized cells (0.1% of
  the area); why so many buffers for 29 endpoints was not looked into.
* The top's functional constraints make setup false at the slices'
  scan_in pins, with the reason and the proof (the slice's equivalence
  with scan_en held low, against an RTL that leaves scan_in unread) beside
  the exception. Hold stays timed, so that the flow keeps repairing it.
* The GDS is written without timestamps, so that a rebuild gives the same
  bytes.
* With their setup false, two scan runs into u_slice5 were routed on M2
  and M3 (8.2 kohm over 195 um) and read 538 ps of slew against 320 at
  commit 80e142c, where repair could not reach them, since the runs are
  kept from repair. The ECO stage now releases a kept net, and its
  driver, where a pin on it misses its slew limit once extracted
  (commit a8efaae): the worst slew at the top is then 243 ps.

3 Result
========

Commit 80e142c, and a8efaae for the slew release (figures of a8efaae
where they differ); the slice's layout is unchanged byte for byte.

=============================== ================ ================
Figure                          Before           After
=============================== ================ ================
Top flow setup / hold, ps       -15.5 / +7.2     +14.7 / +5.5
Flat func SS setup, ps          -6.2             +8.6
Flat FF hold, ps                +2.5             +7.5
Top minus slice registers, SS   -34.7 ps         -8.5 ps
Skew flat, SS                   74.2 ps          49.8 ps
Insertion max, SS               517.1 ps         514.0 ps
Top worst slew, ps              176              243
Top hold buffer area            4.68%            4.93%
Top cells                       70,693           70,405
=============================== ================ ================

The first whole sign-off run of the top (on a8efaae's layout) failed lvs:
the GDS merge placed the four mirrored slices of the south row below
their row, since the DEF reader offsets a mirrored copy by the height of
the block's empty cell. The merge now places each slice copy again from
the DEF's components and the block's LEF size (commit of this note). The
run was stopped there and started again on the mended GDS.

Scan shift of all 17 chains and the equivalence of both routed netlists
with the RTL pass at a8efaae.
