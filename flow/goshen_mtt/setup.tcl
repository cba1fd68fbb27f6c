# ===========================================================================
# setup.tcl : top settings by stage of the flow
# ===========================================================================

set design goshen_mtt
set sdc_files {
  func  constraints/goshen_mtt.func.sdc
  shift constraints/goshen_mtt.shift.sdc
}

# ---------------------------------------------------------------------------
# Slice abstract
# ---------------------------------------------------------------------------
# The slice's views stand beside the top's own build folder.
set slice_master mtt_slice
set slice_dir    [file join [file dirname $build_dir] $slice_master]
if {[info exists ::env(SLICE_DIR)]} {
  set slice_dir $::env(SLICE_DIR)
}
set extra_lefs [list $slice_dir/$slice_master.lef]
set extra_libs [dict create \
  ss [list $slice_dir/${slice_master}_ss.lib] \
  tt [list $slice_dir/${slice_master}_tt.lib] \
  ff [list $slice_dir/${slice_master}_ff.lib]]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Slices stand on the rows and on the grid where sites, M3 and M5 tracks
# meet (0.432 um in x); the spine is a whole number of the 2.16 um on which
# rows and M4 tracks meet.
set column_grid  0.432
set row_grid     2.16
set strip_width  15.0
set channel_max  10.0
set slice_halo_x 0.54
set slice_halo_y 1.08
set tap_distance 25

# Spine tracks that the lanes may take, as a share of each layer
set lane_shares {M2 0.2 M4 0.5 M6 0.5}

# Height of the band along the spine centre line kept for the clock trunk
set trunk_band 6.48

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set side_layers  {M4 M6}
set south_layers {M3 M5 M7}
set over_slice_layers {M7}
set pin_tracks   2

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# M5 straps reach the rails of the spine, channels and strips; M8 and M9
# form the mesh over the whole die. Widths and pitches are for one strap
# of each net.
set rail_strap_width 0.216
set rail_strap_pitch 5.4
set mesh_m8_width    1.0
set mesh_m8_pitch    10.8
set mesh_m9_width    3.0
set mesh_m9_pitch    8.64

# M8 and M9 have no resistance in the kit's LEF, which stops the grid
# analysis: these are the extraction rules' figures (kohm per um).
set mesh_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Bumps: an area array from the die centre, VDD and VSS alternating
set bump_pitch 36.0
set bump_pad   18.0
set supply_volts 0.63

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set signal_layers M2-M7
set place_density 0.55
set setup_margin  0

# Nine chains through the slices, which the top stitches itself after the
# first placement. Each run of a chain from a slice to the next slice or
# to its output is driven by one buffer of this size.
set scan_chains     9
set scan_run_buffer BUFx12f_ASAP7_75t_L
source flow/goshen_mtt/scan.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# H-tree buffers by level. Every clock cell is LVT, as in the slices' own
# tree, so that the top's local trees follow the slices' insertion from
# one corner to the other.
set htree_layers        M6-M7
set htree_cells(trunk)  BUFx16f_ASAP7_75t_L
set htree_cells(level1) BUFx16f_ASAP7_75t_L
set htree_cells(level2) BUFx16f_ASAP7_75t_L
set htree_cells(tap)    BUFx12f_ASAP7_75t_L
set htree_cells(feed)   BUFx12f_ASAP7_75t_L
set local_root_buffer   BUFx12f_ASAP7_75t_L
set local_feed_offset   2.0
set clock_delay_cell    BUFx2_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew      30

# Hold is repaired 10 ps beyond zero: sign-off's extraction read one scan
# hop 4 ps short where the flow's read 9 ps to spare.
set hold_margin         10

# The routed ECO repairs hold to 5 ps on the flow's extraction, which
# times both corners in one session and reads the trunk nets of the H-tree
# up to 8% lighter than sign-off's (14.9 fF against 16.1 on one of them).
set eco_hold_margin     5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Global routing keeps a tenth of each layer in hand. At a quarter the
# spine's busiest gcells overflowed on M2, M4 and M6 (187 edges); at a
# tenth 8 edges were left over, all with free tracks, and detailed routing
# closed without a violation.
set route_layer_adjustment 0.10

# Fill takes the widest cells first. With two-site fillers alone, the
# spine and strips held 1.5 million of them, nine in ten instances of the
# database, which then weighed 440 MB. Sign-off reserves memory by that
# size and so ran its timing sessions one at a time. The decaps of each
# flavour are spacers with no signal pin.
set fill_cells {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
