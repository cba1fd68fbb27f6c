# ===========================================================================
# slice_positions.tcl : port slack of each slice copy, timed flat
# ===========================================================================

source scripts/flat_load.tcl

set results_file $out_dir/slice_positions.txt
set results [open $results_file.new w]
proc result {args} {
  puts $::results [join $args " "]
  puts "positions: [join $args " "]"
}

result mode $mode corner $corner
result netlist goshen_mtt $::env(TOP_NETLIST)
result netlist mtt_slice $::env(SLICE_NETLIST)
result parasitics goshen_mtt $::env(TOP_SPEF)
result parasitics mtt_slice $::env(SLICE_SPEF)
result clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "positions: no parasitic annotation count in\n$annotation"
}
result instances [llength [get_cells -hierarchical *]] unannotated $unannotated

# As in flat timing, the functional mode holds the slices' scan inputs at 0.
if {$mode eq "func"} {
  set_case_analysis 0 [get_pins [lmap slice $slices { string cat $slice "/scan_in\[*\]" }]]
}

# ---------------------------------------------------------------------------
# Cycle
# ---------------------------------------------------------------------------
set period [get_property [get_clocks clk] period]
set handle [open $sdc_out]
set sdc_text [read $handle]
close $handle
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc_text -> uncertainty]} {
  error "positions: no setup uncertainty in $sdc_out"
}
result period [format %.1f $period] uncertainty $uncertainty

# ---------------------------------------------------------------------------
# Mean clock arrival of each copy
# ---------------------------------------------------------------------------
# Rising-edge registers inside the copy, midway between early and late;
# clock gates and memories are left out, as the port budgets leave them.
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} continue
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  if {![info exists count($slice)]} {
    set count($slice) 0
    set sum($slice) 0.0
  }
  incr count($slice)
  set sum($slice) [expr {$sum($slice) + ($early + $late) / 2.0}]
}
foreach slice $slices {
  if {![info exists count($slice)]} {
    error "positions: no clocked register in $slice"
  }
  set mean($slice) [expr {$sum($slice) / $count($slice)}]
  result mean $slice [format %.1f $mean($slice)] $count($slice)
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# Slack at a slice pin is that of the paths through it. The net that
# crosses the boundary is counted to the top on both sides: an input's
# slice side runs from the slice's first cells to the required time of its
# registers, an output's from the mean clock arrival to the output of the
# slice's last cell.
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc input_side {pin slice} {
  set side ""
  foreach load [get_pins -of_objects [[$pin term] net]] {
    if {[get_property $load direction] ne "input"} continue
    foreach edge {rise fall} {
      set arrival [get_property $load arrival_max_$edge]
      set slack   [get_property $load slack_max_$edge]
      if {![timed $arrival] || ![timed $slack]} continue
      set taken [expr {$::period + $::mean($slice) - $::uncertainty - ($arrival + $slack)}]
      if {$side eq "" || $taken > $side} {
        set side $taken
      }
    }
  }
  return $side
}

proc output_side {pin slice} {
  set side ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![timed $arrival]} continue
    set taken [expr {$arrival - $::mean($slice)}]
    if {$side eq "" || $taken > $side} {
      set side $taken
    }
  }
  return $side
}

set check [expr {$corner eq "ss" ? "setup" : "hold"}]
set slack_property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
result check $check

foreach slice $slices {
  set names {}
  foreach pin [get_pins $slice/*] {
    regsub {^u_slice\d+/} [get_full_name $pin] {} bit
    regsub {\[\d+\]$} $bit {} name
    if {$name in {clk scan_en}} continue
    if {![info exists bits($name)]} {
      lappend names $name
      set bits($name) 0
      set worst($name) ""
      set worst_bit($name) ""
      set side($name) ""
      set direction($name) [get_property $pin direction]
    }
    set slack [get_property $pin $slack_property]
    if {![timed $slack]} continue
    incr bits($name)
    if {$worst($name) eq "" || $slack < $worst($name)} {
      set worst($name) $slack
      set worst_bit($name) $bit
    }
    if {$check eq "setup"} {
      set taken [expr {$direction($name) eq "input" ? [input_side $pin $slice] : [output_side $pin $slice]}]
      if {$taken ne "" && ($side($name) eq "" || $taken > $side($name))} {
        set side($name) $taken
      }
    }
  }

  foreach name $names {
    if {$bits($name) == 0} {
      result port $slice $name $direction($name) 0 none none none
    } else {
      set shown [expr {$side($name) eq "" ? "-" : [format %.1f $side($name)]}]
      result port $slice $name $direction($name) $bits($name) [format %.1f $worst($name)] $shown $worst_bit($name)
    }
  }
  array unset bits
  array unset worst
  array unset worst_bit
  array unset side
  array unset direction
}

result end
close $results
file rename -force $results_file.new $results_file
