# ===========================================================================
# eco.tcl : slice hand edits after repair
# ===========================================================================

# Sourced after timing repair and before the stage is saved.

# Behind the clock tree the scan enable tree is mended with its case
# lifted: at the final stage of an earlier build, sign-off read 18 slew
# misses on it, which the flow, holding scan_en at 0, never saw. Half the
# limit is kept in hand, since the routed tree read up to 505 ps where
# the placement's estimate was under 256 ps.
if {$stage eq "cts"} {
  mend_held_tree scan_en 50
}
