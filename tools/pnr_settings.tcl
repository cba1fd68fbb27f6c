# ===========================================================================
# pnr_settings.tcl : router settings outside OpenROAD's commands
# ===========================================================================

# Effort pinned, so that every run of a stage repeats
set_effort normal
