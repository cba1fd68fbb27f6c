# ===========================================================================
# setup.tcl : slice settings by stage of the flow
# ===========================================================================

set design mtt_slice
set sdc_files {
  func  constraints/mtt_slice.func.sdc
  shift constraints/mtt_slice.shift.sdc
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set utilization     0.60
set pin_band        25.0
set min_channel     8.0

# Shares of the west, middle and east channels: the east one faces the
# validity banks' 1,046 pins on 94 um, the densest edge.
set channel_shares  {0.9 0.95 1.15}
set row_grid        2.16
set column_grid     0.432
set pin_margin      2.16
set edge_margin_x   0.432
set edge_margin_y   0.27
set tap_distance    25
set macro_halo      1.08

# Macros stacked in a column stand apart: abutting, the lower one's top
# VDD stripe came within 0.048 um of the upper one's VSS stripe on M4, and
# wires to the upper one's lowest pins broke spacing to the lower one.
set macro_stack_gap 0.48

# Placement kept out of the pin band below each column's west corner
# (half width, height)
set corner_keepout  {3.0 4.0}
set pin_layer       M5
set pin_pitch       0.192
set strap_width     0.216
set strap_pitch     4.32

# Stages and macro wrappers held to the channel that faces the pins
set west_channel_cells   {u_region.* u_l1_0.* u_l1_1.* u_region_stage.* u_level1_stage.*}
set middle_channel_cells {u_run0.* u_run1.* u_run2.* u_run3.* u_run_stage.*}
set east_channel_cells   {u_valid0.* u_valid1.* u_address_stage.* u_validity_stage.*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set signal_layers   M2-M5
set place_density   0.60
set setup_margin    0
set scan_chains     8
set channel_buffers 1
set channel_buffer  BUFx4_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# BUFx12 at the root. The top balances its own tree to the slice's
# insertion, so the bound on skew is kept well inside the 60 ps that a
# slice may have. The memories hang on the register tree.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew    30
set tree_macros       fakeram*
set tree_macro_pin    clk
set tree_macro_buffer BUFx8_ASAP7_75t_L

# Hold inside a block reads 4 to 6 ps worse in flat timing at the top.
set hold_margin       6

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set route_layer_adjustment 0.25

# Clock nets on M4 and M5, as their estimate assumes: left to any layer,
# they spread the flops' arrivals by 44 ps at SS once routed, against 23
# ps at the tree, and setup missed by 81 ps, against 47 ps on M4 and M5.
set clock_route_layers M4-M5
