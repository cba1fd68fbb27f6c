.. ===========================================================================
.. r10_top_grid_drc.rst : top DRC on via stacks and memory pins
.. ===========================================================================

==================================================
Run 10: Top DRC on Via Stacks and Memory Pins
==================================================

1 Cause
=======

The first whole sign-off run of the top (layout of commit 0191f0f, 543 of
2,714 windows) failed drc on two rules that stock blocks do not break:

* M6.W.2, 2,038 markers: the grid's via stacks from M5 to M8 took the M8
  strap's width (1.0 um) in 13 rows of cuts, and their M6 pads were
  0.21 x 0.99 um, against a limit of 640 nm on the vertical width of M6.
* M4.W.3, 11,150 markers, every one inside a slice on the pad of a via
  from the slice's M5 straps down to a memory's M4 supply pin. The pads
  are 0.216 x 0.096 um, the height of the pin. The slice's own run reads
  no such marker: its report names the three memories as black boxes
  taken as their LEF pins, so each pad merges into its pin. At the top
  the memories stay the empty cells of the slice's GDS, and each pad is a
  shape of its own, narrower than 481 nm with 96 nm edges.

2 Change
========

* The top's grid caps the M5-to-M8 connections at eight rows of cuts
  (commit 08fa3af): the M6 pads are 0.6 um tall.
* The M4.W.3 row in the pending file is a 'tool:' row, and
  scripts/check_memory_markers.py stands in for it (make
  check-memory-markers, run by make signoff after the top's run). It
  passes only if every marker of the rule lies on an M4 supply pin of a
  memory inside a slice copy, placed and turned as both DEFs give, and
  the slice's own run passed its deck with the memories as pins. A marker
  moved 0.2 um off a pin fails it (make check-memory-markers-fails).

3 Result
========

The whole run of commit 08fa3af's layout (files of commit 1a8896f), on the
same 543 windows:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 10556 s
         fail pending/rule/M6.W.2: nothing fails under the pending row ...
         fail rule/M4.W.3: 10994 of 'M4 vertical width may not be an even
         integer multiple of its minimum width' ... [open: tool: ...]

   PASS  M4.W.3: 10994 of 10994 markers lie on M4 supply pins of the
         platform's memories inside 8 copies of mtt_slice

The M6.W.2 row was removed. The layout changed only in the via stacks,
and the router's results moved with it:

=============================== ================ ================
Figure                          0191f0f          08fa3af
=============================== ================ ================
M6.W.2 markers                  2,038            0
M4.W.3 markers                  11,150           10,994
Top flow setup / hold, ps       +14.7 / +5.5     +29.6 / +4.7
Sign-off func SS setup, ps      +23.7            +35.2
Sign-off FF hold, ps            +6.9             +4.1
Flat func SS setup, ps          +8.6             +8.6
Flat FF hold, ps                +7.5             +6.7
Top hold buffer area            4.93%            3.74%
Top cells                       70,405           71,339
=============================== ================ ================

With this layout the hold repair after the clock balance found nothing to
mend, where on 0191f0f's it had added 2,012 buffers for 29 endpoints.

The power, ir, routing, macros, clocks, sdc, constrained, exceptions,
crossings and levels checks had not reported in this run when it was
written up. A later whole run on the same layout (files of commit 918d686,
after the M6.W.2 row was removed) ended with SIGNOFF OPEN and drc its only
open check (runs/signoff_goshen_mtt.txt), so all of them passed on the new
grid. The M6 pads of the capped stacks meet the rule by 40 nm.
