# ===========================================================================
# place.tcl : global placement, repair and detailed placement
# ===========================================================================

set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# A first placement by wire length alone gives the flops the places by
# which the chains are stitched; the timed placement then starts afresh.
if {$scan_chains > 0} {
  global_placement -density $place_density
  scan_stitch $scan_chains scan_in scan_out
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# scan_en is held by case analysis, so it is buffered only on request.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose
