# ===========================================================================
# eco.tcl : slice hand edits after repair
# ===========================================================================

# Sourced after timing repair and before the stage is saved. The placed
# slice needs no hand edit at present.
