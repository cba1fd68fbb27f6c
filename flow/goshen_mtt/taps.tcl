# ===========================================================================
# taps.tcl : clock arrival at the slice clock pins, SS and FF
# ===========================================================================

# Run from the repository on a stage behind the tree by make taps-top
# (FROM_STAGE, default 4_cts).
# A placed stage is timed on estimates, a routed one on extracted wires.
# The run fails when the arrivals of either corner spread over 15 ps.
set level goshen_mtt
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set from 4_cts
if {[info exists ::env(FROM_STAGE)]} {
  set from $::env(FROM_STAGE)
}
set stage taps
set spread_limit 15.0

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/goshen_mtt/setup.tcl

# ---------------------------------------------------------------------------
# Design at SS and FF
# ---------------------------------------------------------------------------
set clock_tree_built 1
load_stage $from both
set_wire_parasitics
set_routing_layers -signal $signal_layers
source flow/goshen_mtt/clock.tcl
if {[scan $from %d] >= 5} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
  set parasitics "extracted wires"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
set slices [lsort [lmap inst [find_instances $slice_master] { $inst getName }]]
if {[llength $slices] != 8} {
  error "taps: [llength $slices] slices in $from, not eight"
}
set lines [list "stage $from, $parasitics, late arrival of the rising clk edge in ps" ""]
lappend lines [format "%-10s %10s %10s" slice SS FF]
set arrivals [dict create slow {} fast {}]
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set row [format "%-10s" $slice]
  foreach corner {slow fast} {
    set late [late_clock_arrival $pin $corner]
    dict lappend arrivals $corner $late
    append row [format " %10.2f" $late]
  }
  lappend lines $row
}

set failed {}
set spreads [format "%-10s" spread]
foreach corner {slow fast} {
  set values [dict get $arrivals $corner]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  append spreads [format " %10.2f" $spread]
  if {$spread > $spread_limit} {
    lappend failed $corner
  }
}
lappend lines $spreads ""
if {[llength $failed]} {
  lappend lines "FAIL tap spread over $spread_limit ps at [join $failed { and }]"
} else {
  lappend lines "PASS tap spread within $spread_limit ps at SS and FF"
}

set handle [open $build_dir/$from.taps.rpt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $failed]} {
  error "taps: spread over $spread_limit ps"
}
