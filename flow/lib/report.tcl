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

# Parasitics: placement or global_routing estimates, or none where the
# stage has read or extracted its own.
proc report_stage {stage {parasitics placement}} {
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
  set hold_files {}
  foreach path [lsort [glob -nocomplain $::build_dir/*.hold_cells]] {
    if {[string index [file tail $path] 0] <= [string index $stage 0]} {
      lappend hold_files $path
    }
  }
  if {[llength $hold_files]} {
    lassign [hold_cell_figures $hold_files] count area
    lappend lines [format "hold_cells     %d, %.1f um2 (%.2f %% of cell area)" $count $area \
      [expr {100.0 * $area / [dict get $counts area]}]]
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]

  if {$parasitics ne "none" && [[block] getInsts] ne "" && [stage_is_placed]} {
    estimate_parasitics -$parasitics
  }
  tee -file $file -append { report_worst_slack -max -digits 1 }
  tee -file $file -append { report_tns -digits 1 }
  if {$::clock_tree_built} {
    tee -file $file -append { report_worst_slack -min -digits 1 }
    tee -file $file -append { report_tns -min -digits 1 }
  }
  tee -file $file -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout }
  tee -file $file -append -quiet { report_checks -path_delay max -group_path_count 30 -format end -digits 1 }
  tee -file $file -append -quiet { report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Early and late arrival of the rising edge at each flop's clock pin, by
# corner (scene), in the way the SDC's helper reads them
proc flop_clock_arrivals {scene} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {![regexp {^(SDF|DFF)} [[$inst cell] name]]} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# Insertion at the flops (late edge) and its spread, each memory's clock
# pin against their mean, and the tree's own skew report
proc report_clock_tree {name} {
  set file $::build_dir/$name.rpt
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set arrivals [flop_clock_arrivals $corner]
    set lates [lmap {pin times} $arrivals { lindex $times 1 }]
    set earlies [lmap {pin times} $arrivals { lindex $times 0 }]
    if {![llength $lates]} {
      error "report_clock_tree: no flop clock arrival read at $corner"
    }
    set low [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    lappend lines [format "%-6s flops %5d  insertion min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps  early min %6.1f" \
      $corner [llength $lates] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$earlies]]
    foreach inst [find_instances $::tree_macros] {
      set pin [get_pins [$inst getName]/$::tree_macro_pin]
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend lines [format "%-6s   %-28s clock %6.1f ps, %+6.1f from the flops' mean" \
          $corner [$inst getName] $late [expr {$late - $mean}]]
      }
    }
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  tee -file $file -append { report_clock_skew -digits 1 }
  tee -file $file -append { report_clock_skew -hold -digits 1 }
}

# ---------------------------------------------------------------------------
# Hold cells
# ---------------------------------------------------------------------------
# Buffers that hold repair added, by name, so that later stages can count
# what is left of them
proc write_hold_cells {before file} {
  set old [dict create]
  foreach name $before { dict set old $name 1 }
  set names {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $old [$inst getName]]} continue
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend names [$inst getName]
    }
  }
  set handle [open $file w]
  puts $handle [join $names "\n"]
  close $handle
  puts "hold repair: [llength $names] cells added"
}

proc hold_cell_figures {files} {
  set names {}
  foreach file $files {
    set handle [open $file]
    lappend names {*}[split [string trim [read $handle]] "\n"]
    close $handle
  }
  set count 0
  set area 0.0
  foreach name $names {
    set inst [[block] findInst $name]
    if {$name eq "" || $inst eq "NULL"} continue
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [list $count $area]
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
