# ===========================================================================
# run.tcl : entry point of every layout stage
# ===========================================================================

set level $::env(LEVEL)
set stage $::env(STAGE)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir

# Defaults that a level's setup may change. A setup also gives sdc_files
# (a dict of mode and file), signal_layers, place_density and setup_margin;
# extra_lefs and extra_libs (a dict of corner and files) name the views of
# hardened blocks.
set design          $level
set extra_lefs      {}
set extra_libs      {}
set scan_chains     0
set channel_buffers 0
set channel_buffer_depth 2.0
set place_options   {}
set clock_tree_built 0

# Clock tree and repair behind it; tree_macros names the masters whose
# clock pins hang on the register tree.
set tree_macros       {}
set tree_macro_pin    clk
set tree_macro_buffer BUFx4_ASAP7_75t_R
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew    30
set hold_margin       5
set hold_cells        {}

# Routing
set route_layer_adjustment 0.25
# Fillers of every flavour, since a gap takes the implant of its neighbours
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_options {}
set clock_route_layers {}
set route_repair_timing 1
set eco_setup_margin 5
set eco_hold_margin  0

# Ports held by case analysis in the functional mode, whose trees the
# final stage reports with the case lifted
set held_ports {scan_en}

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/channels.tcl
source flow/lib/clock.tcl
source flow/$level/setup.tcl

# Settings of a trial run, over those of the setup
if {[info exists ::env(TRIAL_SETTINGS)]} {
  source $::env(TRIAL_SETTINGS)
}
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

set started [clock seconds]
switch $stage {
  floorplan {
    load_netlist
    set_wire_parasitics
    source flow/$level/floorplan.tcl
    save_stage 2_floorplan
    report_stage 2_floorplan
  }
  place {
    load_stage 2_floorplan
    set_wire_parasitics
    source flow/$level/clock.tcl
    source flow/lib/place.tcl
    source flow/$level/eco.tcl
    save_stage 3_place
    report_stage 3_place
    report_congestion 3_place
    report_supply_drop 3_place
  }
  cts {
    load_stage 3_place both
    set_wire_parasitics
    source flow/lib/cts.tcl
    source flow/$level/eco.tcl
    save_stage 4_cts
    report_stage 4_cts
  }
  route {
    set clock_tree_built 1
    load_stage 4_cts both
    set_wire_parasitics
    source flow/$level/clock.tcl
    source flow/lib/route.tcl
    save_stage 5_route
    report_stage 5_route global_routing
  }
  eco {
    set clock_tree_built 1
    load_stage 5_route both
    set_wire_parasitics
    source flow/$level/clock.tcl
    source flow/lib/eco.tcl
    save_stage 5_eco
    report_stage 5_eco none
  }
  final {
    set clock_tree_built 1
    load_stage 5_eco both
    set_wire_parasitics
    source flow/lib/final.tcl
  }
  abstract {
    source flow/lib/abstract.tcl
  }
  sdc {
    source flow/lib/handoff_sdc.tcl
  }
  default {
    error "no stage $stage"
  }
}
puts "stage $stage of $level: [expr {[clock seconds] - $started}] s"
