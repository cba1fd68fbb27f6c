# ===========================================================================
# common.tcl : loading, saving and parasitics shared by the stages
# ===========================================================================

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
proc read_layout_views {} {
  read_lef $::kit_tech_lef
  foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs $::extra_lefs] {
    read_lef $lef
  }
}

# One corner a session: SS for setup, FF for hold.
proc read_timing_views {corner} {
  foreach lib [kit_libs [string toupper $corner]] {
    read_liberty $lib
  }
  if {[dict exists $::extra_libs $corner]} {
    foreach lib [dict get $::extra_libs $corner] {
      read_liberty $lib
    }
  }
  set_dont_use $::kit_dont_use
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
proc load_netlist {{corner ss}} {
  read_layout_views
  read_timing_views $corner
  read_verilog $::build_dir/1_synth.v
  link_design $::design
  read_constraints
}

proc load_stage {stage {corner ss}} {
  read_db $::build_dir/$stage.odb
  if {$corner eq "both"} {
    read_repair_views
  } else {
    read_timing_views $corner
  }
  read_constraints
}

# Setup at SS and hold at FF in one session, for the repairs behind the
# clock tree. Corner names follow the flow's CORNERS.
proc read_repair_views {} {
  define_corners slow fast
  foreach {corner view} {slow ss fast ff} {
    set libs [kit_libs [string toupper $view]]
    if {[dict exists $::extra_libs $view]} {
      lappend libs {*}[dict get $::extra_libs $view]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::kit_dont_use
}

# Behind the tree the SDC counts port budgets from the mean clock arrival,
# which it finds only with clock_tree_built set and clocks propagated.
proc read_constraints {{mode func}} {
  read_sdc [dict get $::sdc_files $mode]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Wires per layer as the kit's correlation gives them; a level's clock
# settings may replace the clock wires' figure.
proc set_wire_parasitics {} {
  source $::kit_dir/setRC.tcl
}

# The SDC picks the register that the port budgets count from by the
# clock arrivals it finds, so it is read again once the extracted wires
# are in, and the wires after it, as sign-off reads them. Read before the
# wires alone, the top's input ports read 8 ps more hold than sign-off's.
proc read_extracted {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
  read_constraints
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Instances whose master and name match the patterns
proc find_instances {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {master_pattern name_pattern} {
  set found [find_instances $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    error "expected one $master_pattern matching $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Snap a length in microns down to a multiple of the step
proc snap {microns step} {
  return [expr {floor($microns / $step + 1e-9) * $step}]
}

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------
# A port held by case analysis (scan_en) has its tree's slew untimed, so
# repair shrinks that tree's buffers, while sign-off times the slew all the
# same. The tree is mended here with the case lifted and a share of the
# slew limit in hand, legalised, and its buffers kept from later repair.
proc mend_held_tree {port margin} {
  unset_case_analysis [get_ports $port]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports $port]
  detailed_placement
  global_connect

  set nets [list [[[block] findBTerm $port] getNet]]
  set kept 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      lappend nets [[$inst findITerm Y] getNet]
      incr kept
    }
  }
  puts "mend_held_tree: $kept cells of the $port tree kept"
  return $kept
}

# Slew and capacitance of every pin with the held ports' cases lifted, so
# that the held trees are judged as sign-off judges them
proc report_held_slew {file ports} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
  tee -file $file [list report_check_types -max_slew -max_capacitance -violators -digits 1]
  tee -file $file -append [list report_check_types -max_slew -max_capacitance -digits 1]
  foreach port $ports {
    set_case_analysis 0 [get_ports $port]
  }
}

# ---------------------------------------------------------------------------
# Routing results
# ---------------------------------------------------------------------------
# The router's report lists one violation to a 'violation type' line.
proc route_violations {file} {
  if {![file exists $file]} {
    error "no violation report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Worst slack in ps, max (setup) or min (hold), over every corner loaded
proc worst_slack {kind} {
  with_output_to_variable text [list report_worst_slack -$kind -digits 2]
  if {![regexp {worst slack (?:max|min) ([-0-9.eE+]+)} $text -> slack]} {
    error "worst_slack: no figure in '$text'"
  }
  return $slack
}
