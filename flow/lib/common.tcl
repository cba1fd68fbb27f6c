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
