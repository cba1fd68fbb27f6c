.. ===========================================================================
.. README.rst : how the layout pictures are made
.. ===========================================================================

===============
Layout Pictures
===============

The pictures in this folder are generated from the flow's DEF files by
``flow/goshen_mtt/picture.tcl``, run in OpenROAD without a window. The
following table gives the command and the stage of each.

================ ======== ===================================================
Picture          Stage    Command (from the project root)
================ ======== ===================================================
goshen_mtt.png   6_final  ``QT_QPA_PLATFORM=offscreen DEF=build/goshen_mtt/6_final.def
                          EXTRA_LEFS=build/mtt_slice/mtt_slice.lef
                          IMAGE=doc/pictures/goshen_mtt.png RESOLUTION=0.9
                          openroad -no_splash -exit flow/goshen_mtt/picture.tcl``
mtt_slice.png    3_place  the same with ``DEF=build/mtt_slice/3_place.def``,
                          ``EXTRA_LEFS=`` and ``RESOLUTION=0.25``
================ ======== ===================================================

At a scale coarser than 0.2 um a pixel the standard cells are not drawn,
so the top's picture shows the slices, the spine's M2 wiring and the M7
runs: the clock's climb of the middle channel and the chain outputs over
u_slice4. It was drawn from a top built on slice views of the slice's
clock-tree stage.
