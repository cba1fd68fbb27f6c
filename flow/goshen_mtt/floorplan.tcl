# ===========================================================================
# floorplan.tcl : die, slice rows, spine, strips, grid and pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Slices by query
# ---------------------------------------------------------------------------
# u_slice0 to u_slice3 form the north row and u_slice4 to u_slice7 the
# south row, each listed west to east.
set slices {}
for {set index 0} {$index < 8} {incr index} {
  lappend slices [find_macro $slice_master u_slice$index]
}
if {[llength [find_instances $slice_master]] != 8} {
  error "expected eight $slice_master instances, found [llength [find_instances $slice_master]]"
}
set master [[lindex $slices 0] getMaster]
set slice_width  [um [$master getWidth]]
set slice_height [um [$master getHeight]]

# ---------------------------------------------------------------------------
# Spine height
# ---------------------------------------------------------------------------
# The busiest cut of the spine lies just east of the west column. It holds
# the request lanes of the six slices further east, the burst and update
# lanes of the two west slices, and the ready, credit and event wires of
# all eight. Counted from the slice's pins, that is some 1,400 wires, laid
# on the lanes' share of the M2, M4 and M6 tracks.
proc slice_pins {master patterns} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}
set request_lane [slice_pins $master {req_valid req_data* req_src*}]
set burst_lane   [slice_pins $master {bst_valid bst_data* bst_dst*}]
set update_lane  [slice_pins $master {upd_valid upd_data*}]
set control      [slice_pins $master {req_ready bst_ready upd_ready tables_ready evt_*}]
set lane_wires [expr {6 * $request_lane + 2 * ($burst_lane + $update_lane) + 8 * $control}]

set tech [[ord::get_db] getTech]
set wires_per_um 0.0
dict for {layer share} $lane_shares {
  set pitch [um [[$tech findLayer $layer] getPitch]]
  set wires_per_um [expr {$wires_per_um + $share / $pitch}]
}
set spine_height [expr {ceil($lane_wires / $wires_per_um / $row_grid) * $row_grid}]
puts [format "floorplan: %d lane wires at %.1f a micron, spine %.2f um" \
  $lane_wires $wires_per_um $spine_height]

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
# West strip, four columns of slices with three channels, east strip in x;
# the south row, the spine and the north row in y.
set west_x [expr {ceil($strip_width / $column_grid) * $column_grid}]
set column_pitch [snap [expr {$slice_width + $channel_max}] $column_grid]
set channel_width [expr {$column_pitch - $slice_width}]
set east_x [expr {$west_x + 3 * $column_pitch + $slice_width}]
set die_width [expr {ceil(($east_x + $strip_width) / $column_grid) * $column_grid}]
set spine_y0 $slice_height
set spine_y1 [expr {$slice_height + $spine_height}]
set die_height [expr {2 * $slice_height + $spine_height}]
puts [format "floorplan: slice %.3f x %.3f um, channels %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $channel_width $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Slice rows
# ---------------------------------------------------------------------------
# The north row stands as drawn, pins south; the south row is mirrored
# about the x axis, so that its pins face north across the spine.
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$west_x + $column * $column_pitch}]
  if {$index < 4} {
    set y $spine_y1
    set orient R0
  } else {
    set y 0.0
    set orient MX
  }
  set inst [lindex $slices $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "floorplan: %-9s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
scan_swap scan_en

# ---------------------------------------------------------------------------
# Rows, taps and blockages
# ---------------------------------------------------------------------------
# Rows are cut round every slice with a halo that keeps the slices' pins
# free, and a hard blockage over each slice keeps every cell off it.
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y
foreach inst $slices {
  set box [$inst getBBox]
  create_blockage -region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The clock will climb the south middle channel on M7 and run along the
# spine centre line on M6, with its buffers there. Soft blockages keep the
# first placement out of both and leave them to the tree and to repair.
set middle_x0 [expr {$west_x + $column_pitch + $slice_width}]
set middle_x1 [expr {$middle_x0 + $channel_width}]
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]
create_blockage -soft -region [list $middle_x0 0 $middle_x1 $spine_y0]
create_blockage -soft -region [list $west_x [expr {$spine_centre - $trunk_band / 2}] \
  $east_x [expr {$spine_centre + $trunk_band / 2}]]

# ---------------------------------------------------------------------------
# Power grid, pins and bumps
# ---------------------------------------------------------------------------
source flow/goshen_mtt/pdn.tcl
source flow/goshen_mtt/pins.tcl
source flow/goshen_mtt/bumps.tcl
