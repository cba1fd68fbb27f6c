# ===========================================================================
# report.tcl : stage reports of area, cells and timing
# ===========================================================================

# Standard cells by threshold flavour, taps and fillers left out
proc cell_counts {} {
  set counts [dict create all 0 R 0 L 0 SL 0 flops 0 scan 0 area 0.0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
    dict incr counts all
    dict incr counts $vt
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan }
    dict set counts area [expr {[dict get $counts area]
      + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $counts
}

proc core_figures {} {
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
  return [dict create core $core_area macros $macro_area taps $tap_area]
}

proc report_stage {stage} {
  set file $::build_dir/$stage.rpt
  set counts [cell_counts]
  set figures [core_figures]
  set used [expr {[dict get $counts area] + [dict get $figures macros] + [dict get $figures taps]}]
  set all [dict get $counts all]
  set lines {}
  lappend lines "stage          $stage"
  lappend lines [format "core_um2       %.1f" [dict get $figures core]]
  lappend lines [format "macro_um2      %.1f" [dict get $figures macros]]
  lappend lines [format "cell_um2       %.1f" [dict get $counts area]]
  lappend lines [format "tap_um2        %.1f" [dict get $figures taps]]
  lappend lines [format "utilization    %.2f %%" [expr {100.0 * $used / [dict get $figures core]}]]
  lappend lines "cells          $all"
  lappend lines "flops          [dict get $counts flops] ([dict get $counts scan] scan)"
  foreach vt {R L SL} {
    lappend lines [format "cells_%-8s %d (%.1f %%)" $vt [dict get $counts $vt] \
      [expr {$all ? 100.0 * [dict get $counts $vt] / $all : 0}]]
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]

  if {[[block] getInsts] ne "" && [stage_is_placed]} {
    estimate_parasitics -placement
  }
  tee -file $file -append { report_worst_slack -max -digits 1 }
  tee -file $file -append { report_tns -digits 1 }
  tee -file $file -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout }
  tee -file $file -append -quiet { report_checks -path_delay max -group_path_count 30 -format end -digits 1 }
  tee -file $file -append -quiet { report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 }
}

proc stage_is_placed {} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
      return 0
    }
  }
  return 1
}

# Congestion by a global route that is not kept. Clock nets ahead of the
# tree are single nets to every sink and stand for nothing that will be
# routed, so nets of over 300 pins are left out.
proc report_congestion {stage} {
  set file $::build_dir/$stage.congestion.rpt
  set_routing_layers -signal $::signal_layers
  tee -file $file [list global_route -allow_congestion -skip_large_fanout_nets 300 \
    -congestion_report_file $::build_dir/$stage.congestion.drc]
}

# Static drop of each supply, fed all along the top straps, at the power
# that a toggle rate of 0.1 on the inputs gives: an estimate only, since
# sign-off takes the workload's activity.
proc report_supply_drop {stage} {
  set file $::build_dir/$stage.drop.rpt
  set_power_activity -input -activity 0.1
  tee -file $file { report_power }
  foreach net {VDD VSS} {
    tee -file $file -append [list analyze_power_grid -net $net -source_type FULL \
      -voltage_file $::build_dir/$stage.$net.voltage.csv]
  }
}
