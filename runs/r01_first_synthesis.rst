.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis and the choice of CONTEXTS
.. ===========================================================================

=========================================
Run 1: First Synthesis and Sizing
=========================================

1 Purpose
=========

The first synthesis of both levels at full size counts the cells, so that
``CONTEXTS`` can be set within its accepted range of 6 to 32 to come nearest
the planned 39,000 cells of a slice.

2 Results
=========

The slice was synthesized at SS with no constraints for size (commit
06e942f) and again with the slice's functional constraints in the flow
(commit c2e7ecb). The top was synthesized with the slices as black boxes
(commits d3d6877 and fb83f3e). The following table gives the counts.

================ ========== ========== ============= ======================
Level            CONTEXTS   Cells      Registers     Run
================ ========== ========== ============= ======================
mtt_slice        6          11,785     n/a           size only, 06e942f
mtt_slice        24         16,667     5,948         size only, 06e942f
mtt_slice        32         19,512     n/a           size only, 06e942f
mtt_slice        32         18,367     6,906         flow synthesis, c2e7ecb
goshen_mtt       32         49,477     20,187        flow synthesis, fb83f3e
================ ========== ========== ============= ======================

One context costs about 290 cells against the 830 of the plan. The largest
slice units at 24 contexts are the context table (6,215 cells), the update
unit (2,268), the burst output queue (2,196) and the run stage (1,911).

The top's own logic is 1.7 times its planned 28,000 cells. The 16 landing
FIFOs hold 9,728 flops (request 8 x 5 x 97 bits, burst 8 x 6 x 115 bits),
and the request and burst skid buffers another 3,900, so the depths and
buffers that the specification fixes already exceed the plan.

3 Decision
==========

``CONTEXTS`` is set to 32, the top of its range and the nearest to the plan.
The slice stays about half of its planned size and the whole design about
220,000 cells against the planned 340,000. No logic was added to reach a
size. The sign-off size check bounds only the upper side (1.5 times the
planned count), so both levels are within it.

After this run the burst lanes were narrowed to the 95 used bits (commit
0aaa9e4), which removes 816 landing FIFO flops and about 2,500 cells of the
top.
