.. ===========================================================================
.. r05_top_scan_runs.rst : scan runs, scan enable and hold at the top
.. ===========================================================================

===============================================
Run 5: Scan Runs, Scan Enable and Hold at Top
===============================================

A partial sign-off (placement, grid, slack, electrical, clocks, routing and
ir) was run on the routed trial of Run 4, and the top was then rebuilt by
make from a clean checkout in a build folder of its own, on slice views
written from the slice's clock-tree stage. Figures are from that build
unless the table says otherwise.

1 Cause
=======

Three faults showed after routing.

* The chains pass from slice to slice by the slices' weak scan outputs,
  and leave the top by a straight M7 run over u_slice4. Repair at global
  route tapered each run through up to six buffers, and over the slice the
  legaliser pushed them into the channels. The hops into u_slice2 and
  u_slice5 missed their functional budget by up to 46 ps.
* scan_en is held by case analysis, under which the timer gives its tree
  no slew. Route repair shrank the tree's buffers (one from BUFx8 to BUFx2
  on 40 loads), and sign-off, which times the slew regardless, read 362 ps
  at 194 scan inputs against a limit of 320 ps.
* Sign-off's extraction read one scan hop 4 ps short of hold at FF, where
  the flow's own extraction had read 9 ps to spare.

Sign-off's lines read:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 199 pins over; worst g_bst_port[7].u_skid.bst_data[19]$_DFF_P_/SE 0.3626 ns (at most 0.32)
   FAIL  slack        46 of 48 items passed
         fail hold/func/FF: -0.00403 ns (at least 0), g_req_port[4].u_skid.g_entry[1].stored[96]$_DFF_P_/QN to ...stored[107]$_DFF_P_/SI

2 Fix
=====

Every scan run that leaves a slice is now driven by one buffer in the
spine at the slice pin, on a net kept from later repair. The scan enable
tree is mended behind the clock tree with its case lifted and a fifth of
the slew limit in hand, and its 800 buffers are then kept. Hold is
repaired to 10 ps beyond zero.

3 Results
=========

The following table compares the routed trial of Run 4 with the clean
build after these fixes, both on extracted wires at 6_final.

================================ ================ ================
Figure                           Run 4 trial      clean build
================================ ================ ================
Setup WNS, SS                    +8.6 ps          +16.2 ps
Hold WNS, FF                     +9.1 ps          +6.9 ps
Worst scan-input slew, scan_en   362 ps (signoff) 199 ps
Hold cells (share of area)       2.35 %           3.69 %
SLVT cells                       16.8 %           13.5 %
Flop insertion min / mean / max  416 / 438 / 453  422 / 434 / 454 ps
Flop spread, SS / FF             37 / 33 ps       32 / 32 ps
Tap spread, SS / FF              1.0 / 0.9 ps     2.6 / 2.4 ps
Router violations                0                0
================================ ================ ================

The clean build's hold cells rose against the trial because hold repair
no longer takes the delay cells, which the flow's repair stopped listing.
The tap report of the clean build reads:

.. code-block:: text

   slice              SS         FF
   u_slice0       222.84     158.30
   u_slice3       220.25     155.91
   u_slice7       220.31     155.97
   spread           2.60       2.40
   PASS tap spread within 15.0 ps at SS and FF

4 Unchecked
===========

The fixes were checked with the flow's own extraction and not yet by
sign-off, whose partial run on the trial had not reached its clock,
routing and supply drop checks when this record was written. The slice
views are still those of its clock-tree stage.
