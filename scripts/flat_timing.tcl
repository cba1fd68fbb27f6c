# ===========================================================================
# flat_timing.tcl : slack of both levels timed flat
# ===========================================================================

source scripts/flat_load.tcl

set results_file $out_dir/flat_timing.txt
set results [open $results_file.new w]
proc result {args} {
  puts $::results [join $args " "]
  puts "flat: [join $args " "]"
}

result mode $mode corner $corner
result netlist goshen_mtt $::env(TOP_NETLIST)
result netlist mtt_slice $::env(SLICE_NETLIST)
result parasitics goshen_mtt $::env(TOP_SPEF)
result parasitics mtt_slice $::env(SLICE_SPEF)
result clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: no parasitic annotation count in\n$annotation"
}
result instances [llength [get_cells -hierarchical *]] unannotated $unannotated partial $partial

# In the functional mode scan_en holds every scan mux on its data input, so
# the hops from one slice's lockup latch into the next slice carry no
# functional path. The slices' scan inputs are held at 0 there, as the
# top's sign-off configuration holds them; the shift mode times the hops.
if {$mode eq "func"} {
  set_case_analysis 0 [get_pins [lmap slice $slices { string cat $slice "/scan_in\[*\]" }]]
  result held [llength [get_pins [lmap slice $slices { string cat $slice "/scan_in\[*\]" }]]] slice scan inputs at 0
}

# ---------------------------------------------------------------------------
# Worst path of a search
# ---------------------------------------------------------------------------
# The least slack among the path ends found, with its start and end, or
# "none" where no path was found.
proc worst_path {item args} {
  set ends [find_timing_paths -sort_by_slack -group_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    result item $item none
  } else {
    result item $item [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 end]
  }
}

# ---------------------------------------------------------------------------
# Whole design and slice boundaries
# ---------------------------------------------------------------------------
set boundary [get_pins [lmap slice $slices { string cat $slice /* }]]
set sides [expr {$corner eq "ss" ? {max min} : {min}}]
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  worst_path $check -path_delay $side
  worst_path crossing_$check -path_delay $side -through $boundary
}

set paths_file $out_dir/flat_paths.rpt
file delete -force $paths_file
foreach side $sides {
  tee -file $paths_file -append -quiet [list report_checks -path_delay $side -through $boundary \
    -group_path_count 10 -format end -digits 1]
  tee -file $paths_file -append -quiet [list report_checks -path_delay $side -through $boundary \
    -group_path_count 1 -fields {fanout cap slew} -digits 1]
}

# ---------------------------------------------------------------------------
# Scan hops between slices
# ---------------------------------------------------------------------------
# Each path from one slice's scan output into another slice's scan input
# is one hop of a chain, timed where scan_en selects the scan inputs.
if {$mode eq "shift"} {
  set chains [llength [get_pins "u_slice0/scan_in\[*\]"]]
  result hops_expected [expr {$chains * ([llength $slices] - 1)}]
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -through [get_pins [lmap slice $slices { string cat $slice "/scan_out\[*\]" }]] \
    -through [get_pins [lmap slice $slices { string cat $slice "/scan_in\[*\]" }]]]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    regexp {^(u_slice\d+)/} $start -> from
    regexp {^(u_slice\d+)/} $finish -> to
    result hop $from $to [format %.1f $slack] $start $finish
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $finish]
    }
  }
  if {$worst eq ""} {
    result item hops_hold none
  } else {
    result item hops_hold [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 end]
  }
}

result end
close $results
file rename -force $results_file.new $results_file
