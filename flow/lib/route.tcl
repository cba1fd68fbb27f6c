# ===========================================================================
# route.tcl : global routing, repair on its wires, fill, detailed routing
# ===========================================================================

set_routing_layers -signal $signal_layers
if {[llength $clock_route_layers]} {
  set_routing_layers -clock $clock_route_layers
}
set signal_layer_list {}
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low_layer high_layer
for {set layer $low_layer} {$layer <= $high_layer} {incr layer} {
  lappend signal_layer_list M$layer
}

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# Every signal layer keeps the level's share of its tracks in hand for the
# detailed router's pin access.
foreach layer $signal_layer_list {
  set_global_routing_layer_adjustment $layer $route_layer_adjustment
}
dict for {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/5_route.congestion.drc -verbose

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------
# Wires between channels detour through the pin band, which shows first
# here. Setup is repaired at SS and hold at FF, with the level's hold
# margin, and the changed nets are routed again incrementally.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slews are repaired with a share of the limit in hand and the held
# ports' cases lifted, since extraction reads them higher still: repaired
# only on the routed database, the new buffers crowded the channel mouths
# and the router left violations there.
global_route -start_incremental
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 15
foreach port $held_ports {
  set_case_analysis 0 [get_ports $port]
}
if {$route_repair_timing} {
  if {$channel_buffers} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  } else {
    repair_timing -setup -setup_margin $setup_margin
  }
  set before_hold [lmap inst [[block] getInsts] { $inst getName }]
  repair_timing -hold -hold_margin $hold_margin
  write_hold_cells $before_hold $build_dir/5_route.hold_cells
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/5_route.congestion_repair.drc

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Fill and detailed routing
# ---------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/5_route.drc.rpt -verbose 1 {*}$route_options

# A route that ends with violations near the channel mouths is taken up
# once more from where it stopped, which usually clears them.
set violations [route_violations $build_dir/5_route.drc.rpt]
if {$violations > 0} {
  puts "route: $violations violations after the first detailed route, routing again"
  detailed_route -output_drc $build_dir/5_route.drc.rpt -verbose 1 {*}$route_options
  set violations [route_violations $build_dir/5_route.drc.rpt]
}

# The final stage refuses a route with violations.
puts "route: $violations violations left by detailed routing"
set handle [open $build_dir/5_route.violations w]
puts $handle $violations
close $handle
