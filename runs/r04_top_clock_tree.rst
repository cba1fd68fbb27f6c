.. ===========================================================================
.. r04_top_clock_tree.rst : top H-tree, local trees, scan order and routing
.. ===========================================================================

===============================================
Run 4: Top Clock Tree, Scan Order and Routing
===============================================

These runs took the top from placement through routing on slice views
written from the slice's clock-tree stage (4_cts) with propagated clocks,
since the routed slice did not exist yet. Figures are on placement
estimates up to 4_cts and on extracted wires at 6_final.

1 Cause
=======

The H-tree itself came out balanced at once: five buffers and 452 um of
wire on every path, taps within 1 ps at SS and FF. The trouble lay below
it, in the top's own registers, which must be clocked at the slices' mean
register arrival (taps plus the slice's own insertion, 225 ps at SS from
its view).

Four faults were found in turn:

* A lockup latch took its clock from the gate of its chain's last flop, so
  one gated branch ran from the east strip to u_slice0 (343 ps). Its local
  tree was balanced to that branch and came 86 ps late.
* The chains left the top by u_slice4, at the west end of the south row,
  but their outputs stood at the middle channel, some 390 um of wire
  away. scan_out missed its functional budget by 43 ps.
* Local trees rooted at the column centres could not reach the port strips
  in time: the west tree's registers came 20 ps after the slices' even
  without a delay cell.
* Hold repair behind the tree added 5,406 cells. Most sat on scan hops,
  whose flops, ordered by place alone, hung on different leaves of the
  tree, so each hop carried the skew and the derates of two branches.

2 Fix
=====

Each lockup latch now takes the clock ahead of the gate, and the chain
outputs stand on M7 slots under u_slice4's scan_out pins. The local roots
stay at the column centres but are fed from the branch points, one level
up, and every local tree is then padded by a buffer chain to the slices'
mean. The chains are ordered anew once the tree exists, leaf by leaf in
the order in which each chain first met them, and hold repair may use the
delay cells. Global routing keeps a tenth of each layer in hand.

3 Results
=========

The following table gives the clock tree stage after each fix.

=========================== ============ ============ ============ ============
Figure                      first tree   feeds at     chains by    routed
                                         branches     leaf         (6_final)
=========================== ============ ============ ============ ============
Flop insertion mean, SS     426.3 ps     427.0 ps     427.0 ps     438.1 ps
Flop spread, SS / FF        43 / 43 ps   25 / 29 ps   25 / 29 ps   37 / 33 ps
Tap spread, SS / FF         < 1 ps       < 1 ps       < 1 ps       1.0 / 0.9 ps
Setup WNS                   0.0 ps       0.0 ps       0.0 ps       +8.6 ps
Hold WNS (FF)               +5.8 ps      +5.6 ps      +6.5 ps      +9.1 ps
Hold cells (share of area)  6,325 (4.6%) 5,406 (4.0%) 1,310 (1.0%) 4,257 (2.4%)
SLVT cells                  7.0%         6.5%         7.3%         16.8%
=========================== ============ ============ ============ ============

The lockup latches borrow time and so show a setup slack of exactly
0.0 ps, which is what the first three columns read; at 6_final the worst
path beside them is given. Global routing left 187 edges over at a margin of a
quarter and 8, all with free tracks, at a tenth. Detailed routing then
ended with no violation and no antenna fault, in 27 s on six threads.

The tap report of the routed trial reads:

.. code-block:: text

   slice              SS         FF
   u_slice0       221.68     157.43
   u_slice2       222.15     157.69
   u_slice7       221.46     157.01
   spread           1.04       0.87

4 Unchecked
===========

None of these runs used the routed slice's views, so the balance against
the slices rests on a placed slice with its tree. Placement estimates
price the H-tree's double-width wires lower than a reloaded design does
(the taps read 199 ps in the stage and 237 ps after it), so the balance is
set by the stage's own estimate and checked on extracted wires. The shift
mode was timed once, on the routed trial (hold +7.3 ps), and is not
repaired by the flow.
