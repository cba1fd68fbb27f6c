# ===========================================================================
# clock_figures.tcl : clock arrivals at every flop, timed flat
# ===========================================================================

source scripts/flat_load.tcl

if {!$::clock_tree_built} {
  error "clock figures: no clock tree in the netlists read, so there is no insertion to measure"
}

set results_file $out_dir/clock_arrivals.txt
set results [open $results_file.new w]
puts $results "corner $corner"
puts $results "netlist goshen_mtt $::env(TOP_NETLIST)"
puts $results "netlist mtt_slice $::env(SLICE_NETLIST)"

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------
# Rising edge of clk at the clock pin of every flip-flop, early and late;
# latches, clock gates and memories are no flops.
set flops 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {![regexp {^(DFF|SDF)} $cell]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "clock figures: no arrival at [get_full_name $pin]"
  }
  puts $results [format "flop %s %.2f %.2f" [get_full_name $pin] $early $late]
  incr flops
}
puts "clock figures: $flops flops of clk at $corner"

# ---------------------------------------------------------------------------
# Slice clock pins
# ---------------------------------------------------------------------------
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "clock figures: no arrival at $slice/clk"
  }
  puts $results [format "tap %s %.2f %.2f" $slice $early $late]
}

puts $results "end"
close $results
file rename -force $results_file.new $results_file
