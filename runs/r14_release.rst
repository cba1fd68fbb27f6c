.. ===========================================================================
.. r14_release.rst : make signoff from a clean checkout of release 1.0
.. ===========================================================================

==============================
Run 14: Release Run of v1.0
==============================

1 Run
=====

``make signoff`` ran from a clean checkout of commit f25c869, which the
tag ``v1.0`` names, with the specification's lock folder beside it, on
this machine (15 cores, 47 GB), from 16:54:13 to 18:55:29 UTC on
2026-12-24: 2 hours 1 minute 16 seconds (7,276 s), against the target of
6 hours. All 29 steps passed. No other run shared the machine. The
following table gives the split by step, as the run's own log gives it
(build/signoff-log).

================================== ========== ===========================
Step                               Seconds    Note
================================== ========== ===========================
flow, both levels to GDS           516        12 threads
hand-off views                     15         manifest names f25c869,
                                              clean
slice whole sign-off, -j 12        740        SIGNOFF OPEN on goals alone
own checks beside the top's run    540        23 steps on 3 cores
top whole sign-off, -j 12          5,454      waited for after the own
                                              checks (5,994 in all); SIGNOFF
                                              OPEN on drc (tool row),
                                              levels and goals
memory marker check and its case   11         passed; 11,213 markers, all
                                              on the memories' pins
total                              7,276
================================== ========== ===========================

In the top's run the deck ended at 3,148 s and the two SDC audits at
5,978 to 5,984 s, against 2,600 and 5,384 s in the second run of run
record r12, with the same inputs and the same results; the cause of the
longer times was not looked into.

2 Comparison with the README
============================

Every verdict and figure that the README of f25c869 gives was compared
with this run's reports and logs, and each was the same. The following
list gives what was compared.

* Layouts: slice DEF sha256 489fbad99ae48cb0, top DEF 74c604d3e7296356,
  slice GDS f78c1d9119ef1a08, top GDS d52eefd4ad53bea6, as in the runs
  of 772fb24, 7a69536 and ffd166c.
* Sign-off verdicts: slice SIGNOFF OPEN on goals alone, 27 passed, lock
  compared; top SIGNOFF OPEN on drc, levels and goals, 27 passed. The
  excerpts that ``scripts/signoff_excerpt.py`` writes from both reports
  are the same as runs/signoff_mtt_slice.txt and
  runs/signoff_goshen_mtt.txt but for their three header lines, and
  runs/signoff.csv, which the run rewrote with ``--record``, was the same
  byte for byte.
* Sign-off figures: slice setup +7.9 ps, hold +5.7 ps, power 34.0 mW,
  die area 26,019 um2; top setup +36.2 ps, hold +12.0 ps, power
  298.3 mW, die area 267,405 um2, bench 1,000 bursts per 1,000 cycles,
  latency 12 cycles, uniform 436, 46,309 synthesized cells.
* Own checks: flat timing (the same 10 rows as runs/flat_timing.txt),
  tap arrivals (the same as runs/taps_goshen_mtt.txt), slice positions
  (the same 80 rows as runs/slice_positions.txt), clock figures
  (insertion 516.2 ps, skew 49.0 and 47.7 ps, tap spread 1.3 and
  0.9 ps), cell shares (hold buffers 4.77% and 4.55%, SLVT 9.88% and
  10.64%), scan shift (8 and 9 chains), the hand-off check (top hold at
  FF 11.92 ps against 11.90 ps, 437 LEF pins matched to the DEF and GDS)
  and 11,213 M4.W.3 markers, every one on a memory's supply pin.
* Flow reports: the final stage's reports of both levels (the top's
  worst setup +27.2 ps and hold +11.9 ps, the slice's +8.8 and +7.6 ps)
  were the same byte for byte as those of the build of ffd166c.

No difference was found, so nothing was changed before the tag.

3 Hand-off Views
================

runs/handoff_manifest_v1.0.txt is the manifest of ``make handoff`` in
this run, with the sha256 of every view and the commit f25c869.
