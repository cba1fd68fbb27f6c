# ===========================================================================
# eco.tcl : top hand edits after repair
# ===========================================================================

# Sourced after timing repair and before the stage is saved. The placed top
# needs no hand edit at present.
