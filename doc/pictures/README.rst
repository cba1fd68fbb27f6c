.. ===========================================================================
.. README.rst : how the layout pictures are made
.. ===========================================================================

===============
Layout Pictures
===============

The pictures in this folder are generated from the routed DEF of each level
by ``make doc-pictures``, which runs ``flow/goshen_mtt/picture.tcl`` in
OpenROAD without a window. They were drawn from the build of commit
d75b550, whose slice layout is the same byte for byte as that of commit
772fb24.

================ ======== ============= ======================================
Picture          Stage    Resolution    Shown
================ ======== ============= ======================================
goshen_mtt.png   6_final  0.9 um/pixel  slices as their LEF, spine wiring on
                                        M2, M7 runs
mtt_slice.png    6_final  0.25 um/pixel memories, M2 wiring in the channels
                                        and the pin band
================ ======== ============= ======================================

At a scale coarser than 0.2 um a pixel the standard cells are not drawn,
so the top's picture shows the slices, the spine's M2 wiring and the M7
runs: the clock's climb of the middle channel and the chain outputs over
u_slice4. Only M1, M2 and M7 are drawn, and the supply nets are hidden.
