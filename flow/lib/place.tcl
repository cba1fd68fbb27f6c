# ===========================================================================
# place.tcl : global placement, repair and detailed placement
# ===========================================================================

set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# A first placement by wire length alone gives the flops the places by
# which the chains are stitched; the timed placement then starts afresh.
# A level whose chains follow an order of their own defines the proc
# stitch_level_chains in its setup.
global_placement -density $place_density
if {[info procs stitch_level_chains] ne ""} {
  stitch_level_chains
} elseif {$scan_chains > 0} {
  scan_stitch $scan_chains scan_in scan_out
}

# ---------------------------------------------------------------------------
# Channel crossings
# ---------------------------------------------------------------------------
# Nets between channels get buffers in the pin band after each placement
# and after repair, since each of these moves cells that the last round
# left in place.
if {$channel_buffers} {
  buffer_channel_crossings $channel_buffer channel_buffer $channel_buffer_depth
  global_placement -density $place_density
  buffer_channel_crossings $channel_buffer channel_buffer $channel_buffer_depth
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# Every port that switches gets a buffer of its own.
buffer_ports
global_placement -timing_driven -density $place_density {*}$place_options

if {$channel_buffers} {
  buffer_channel_crossings $channel_buffer channel_buffer $channel_buffer_depth
  release_channel_buffers channel_buffer
}

# Placement regions only guide the global placement: repair buffers join
# no region, so they would have to stand outside.
foreach region [[block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# scan_en is held by case analysis, so it is buffered only on request.
estimate_parasitics -placement
repair_design -case_ports
if {$channel_buffers} {
  # Moves for shorter straight wires would carry cells across the columns.
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  if {[buffer_channel_crossings $channel_buffer channel_buffer $channel_buffer_depth]} {
    release_channel_buffers channel_buffer
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  }
} else {
  repair_timing -setup -setup_margin $setup_margin
}

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# Cells added since the floorplan join the supply nets.
global_connect
