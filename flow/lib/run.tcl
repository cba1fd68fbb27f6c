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

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/channels.tcl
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
  abstract {
    source flow/lib/abstract.tcl
  }
  default {
    error "no stage $stage"
  }
}
puts "stage $stage of $level: [expr {[clock seconds] - $started}] s"
