# ===========================================================================
# abstract.tcl : block LEF and one timing view a session
# ===========================================================================

set view $::env(VIEW)
set from $::env(FROM_STAGE)

# ---------------------------------------------------------------------------
# Layout view
# ---------------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $build_dir/$from.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  return
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------
# The view is written without the driving cells of the inputs, which would
# otherwise count into every arc, the clock's too.
read_db $build_dir/$from.odb
read_timing_views $view
set sdc_in [dict get $sdc_files func]
set sdc_out $build_dir/abstract_$view.sdc
set handle [open $sdc_in]
set text [read $handle]
close $handle
set handle [open $sdc_out w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $sdc_out

# Behind the clock tree the views carry its insertion, to which the top
# balances its own registers.
if {[scan $from %d] >= 4} {
  set_propagated_clock [all_clocks]
}

# A routed block gives its extracted wires, an earlier stage estimates.
if {[file exists $build_dir/$from.spef]} {
  read_spef $build_dir/$from.spef
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib

# Beside the SS view, the mean clock latency from the clock pin to the
# registers on the extracted wires, midway between early and late: the top
# balances its own registers to the slices' by it after routing, since the
# view gives only the earliest and latest register.
if {$view eq "ss"} {
  set clock_port [get_ports [get_property [lindex [all_clocks] 0] sources]]
  set port_arrival [mid_clock_arrival $clock_port]
  if {$port_arrival eq ""} {
    error "abstract: no clock arrival at the clock pin"
  }
  lassign [mean_clock_arrival_of [register_clock_pins]] mean count
  set handle [open $build_dir/${design}_ss.latency w]
  puts $handle [format "%.2f %d" [expr {$mean - $port_arrival}] $count]
  close $handle
  puts [format "abstract: mean clock latency %.2f ps at SS over %d registers" \
    [expr {$mean - $port_arrival}] $count]
}
