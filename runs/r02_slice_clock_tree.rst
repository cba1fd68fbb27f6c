.. ===========================================================================
.. r02_slice_clock_tree.rst : slice clock tree and memory clocks
.. ===========================================================================

=======================================
Run 2: Slice Clock Tree and Memories
=======================================

1 Cause
=======

The first tree of the slice took the nine memories' clock pins off the
clock while it was built, and then hung each memory on a buffer beside the
nearest leaf buffer ahead of the clock gates. The registers near the
memories are all behind clock gates, so those leaves stood 60 to 155 um
away. The long wires clocked the memories 84 to 140 ps after the flops'
mean at SS and slowed the flops on the same nets, whose spread grew from
15 to 54 ps. Hold into the memories' data pins then missed by 41 ps.

Two other ways were tried on the same placement and not kept. With the
memories left on the clock, the tree builder clocked them within 23 ps of
the flops but made the whole tree deeper (mean insertion 342 ps at SS). A
buffer placed beside each memory pin ahead of the tree made it deeper still
(382 ps).

2 Fix
=====

Each memory is now driven through a chain of buffers from the root buffer,
laid along the pin band and up the channel beside its pin edge. The length
of the chain is chosen by timing, so that the memory is clocked at the
flops' mean arrival at SS to within one buffer's delay. The chain cells are
kept from later repair.

3 Results
=========

The following table compares the stage 4_cts before and after the fix.
Insertion is the late arrival at the flops' clock pins at SS.

=============================== ================= =================
Figure                          Leaf hanging      Chains
=============================== ================= =================
Insertion min / mean / max, SS  248 / 257 / 302   255 / 263 / 270
Flop spread, SS / FF            54 / 34 ps        15 / 15 ps
Memories against the mean, SS   +84 to +140 ps    -17 to +1 ps
Setup WNS before repair         -89.8 ps          +18.1 ps
Setup WNS after repair (SS)     +11.4 ps          +18.8 ps
Hold WNS after repair           +5.9 ps           +6.6 ps
Hold cells                      2,226 (4.06 %)    1,406 (2.74 %)
SLVT cells                      5.5 %             6.4 %
=============================== ================= =================

The hold share counts the area of the cells that hold repair added against
all standard-cell area. The lines of 4_cts.tree.rpt read:

.. code-block:: text

   slow   flops  6906  insertion min  254.6 mean  262.7 max  270.0 ps  spread  15.4 ps
   fast   flops  6906  insertion min  141.1 mean  148.7 max  156.1 ps  spread  15.1 ps

4 Unchecked
===========

These figures are on placement estimates. The clock gates' pins are
reached about 125 ps ahead of the flops behind them, which the timer's
skew report counts as skew. Routing and extraction are judged in later
runs.
