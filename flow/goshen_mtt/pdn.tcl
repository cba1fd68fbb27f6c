# ===========================================================================
# pdn.tcl : top supply mesh and its joins to the slices
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strap positions
# ---------------------------------------------------------------------------
# Straps of one layer alternate VDD and VSS at half their pitch. Each
# layer's offset puts a gap where the clock trunk will run: the M5 straps
# leave the centre of the middle channels free for its M7 climb, the M8
# straps leave the spine centre line free for its M6 run, and a pair of
# M9 straps stands astride the die centre, under the first bump.
proc strap_offset {centre pitch} {
  set half [expr {$pitch / 2}]
  set offset [expr {fmod($centre - $pitch / 4, $half)}]
  return [expr {$offset < 0 ? $offset + $half : $offset}]
}
set middle_centre [expr {($middle_x0 + $middle_x1) / 2}]
set m5_offset [strap_offset $middle_centre $rail_strap_pitch]
set m8_offset [strap_offset $spine_centre $mesh_m8_pitch]
set m9_offset [strap_offset [expr {$die_width / 2}] $mesh_m9_pitch]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# A stack from M5 to M8 takes the M8 strap's width in rows of cuts, and its
# M6 pad would be as tall (0.99 um), over the deck's 640 nm limit on the
# vertical width of M6 (M6.W.2). Eight rows at the 78 nm cut pitch give a
# pad of 7 x 78 + 32 nm of cut and 2 x 11 nm of enclosure, 600 nm.
set stack_max_rows 8
# M1 and M2 rails under the rows of the spine, channels and strips, M5
# straps over the same rows (cut round the slices, whose own M5 they would
# short), and the M8 and M9 mesh over the whole die. Above M6 the via
# cuts need wider pitches than the defaults to keep their spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $rail_strap_width -pitch $rail_strap_pitch \
  -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_m9_width -pitch $mesh_m9_pitch \
  -offset $m9_offset -extend_to_boundary

# The rows of the port strips end at the slices' halo, where the busiest
# flops of the top sit; a pair of straps there keeps those row ends as
# close to a strap as the middle of a row.
set strip_pair_pitch [expr {4 * $rail_strap_width}]
foreach pair_x [list [expr {$west_x - $slice_halo_x - $strip_pair_pitch}] [expr {$east_x + $slice_halo_x}]] {
  add_pdn_stripe -grid top -layer M5 -width $rail_strap_width -pitch $strip_pair_pitch \
    -offset $pair_x -number_of_straps 2
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_max_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slice grid
# ---------------------------------------------------------------------------
# Via stacks from the M8 straps down through M6 and M7 onto each slice's M5
# supply straps, wherever two of one net cross. The halo keeps the top's
# own M5 straps as far from a slice as its rows, clear of the slice's M5.
define_pdn_grid -name slices -macro -cells [list $slice_master] -voltage_domains CORE \
  -grid_over_boundary -halo [list $slice_halo_x $slice_halo_y $slice_halo_x $slice_halo_y]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_max_rows

pdngen

# ---------------------------------------------------------------------------
# Mesh resistance
# ---------------------------------------------------------------------------
dict for {layer resistance} $mesh_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
