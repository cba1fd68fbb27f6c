# ===========================================================================
# global_route_trial.tcl : global route of a clock tree stage, with its figures
# ===========================================================================

# Reads the level's 4_cts database, routes it globally as the route stage
# does, and prints the slack on the global routes before and after the
# route stage's repair. Nothing is written but the congestion reports.
set level     [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mtt_slice"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set stage     route

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
set design          $level
set extra_lefs      {}
set extra_libs      {}
set scan_chains     0
set channel_buffers 0
set channel_buffer_depth 2.0
set place_options   {}
set route_layer_adjustment 0.25
set route_layer_adjustments {}
set clock_route_layers {}
set route_repair_timing 1
set hold_margin     5
set held_ports      {scan_en}

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/channels.tcl
source flow/lib/clock.tcl
source flow/$level/setup.tcl
if {[info exists ::env(TRIAL_SETTINGS)]} {
  source $::env(TRIAL_SETTINGS)
}
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

set clock_tree_built 1
load_stage 4_cts both
set_wire_parasitics
source flow/$level/clock.tcl

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
set_routing_layers -signal $signal_layers
if {[llength $clock_route_layers]} {
  set_routing_layers -clock $clock_route_layers
}
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low_layer high_layer
for {set layer $low_layer} {$layer <= $high_layer} {incr layer} {
  set_global_routing_layer_adjustment M$layer $route_layer_adjustment
}
dict for {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# A route that ends with congestion is reported, not stopped on, so that
# its slack is still read.
set routed [expr {![catch {
  global_route -congestion_report_file $build_dir/trial_route.congestion.drc -verbose
} message]}]
puts "trial: global route [expr {$routed ? "finished without overflow" : "failed: $message"}]"

estimate_parasitics -global_routing
puts "trial: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
if {!$routed} {
  exit
}

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------
# The route stage's own repair, so that the slack that it hands to the
# detailed router can be compared.
global_route -start_incremental
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 15
foreach port $held_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
set repaired [expr {![catch {
  global_route -end_incremental -congestion_report_file $build_dir/trial_route.congestion_repair.drc
} message]}]
puts "trial: incremental route [expr {$repaired ? "finished without overflow" : "failed: $message"}]"

estimate_parasitics -global_routing
puts "trial: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
