# ===========================================================================
# channel_crossings.tcl : nets that cross a macro column, by origin
# ===========================================================================

# A net crosses a column when it has pins west of the column's west edge
# and east of its east edge. Inserted buffers and inverters are followed
# back to the cell or port that drives them and on to the cells that read
# them, so that each crossing is named by the modules and port groups at
# its ends.
set stage_db $::env(STAGE_DB)
set column   [expr {[info exists ::env(COLUMN)] ? $::env(COLUMN) : 2}]
set listed   [expr {[info exists ::env(LISTED)] ? $::env(LISTED) : 30}]

# With CUT_X (um) the nets counted are those across that vertical line,
# such as the edge of an area that the router names, in place of those
# across the whole column.
set cut_x    [expr {[info exists ::env(CUT_X)] ? $::env(CUT_X) : ""}]

read_db $stage_db
source flow/lib/channels.tcl
proc block {} { return [ord::get_db_block] }
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# ---------------------------------------------------------------------------
# Columns
# ---------------------------------------------------------------------------
set columns [macro_columns]
set band_top [tcl::mathfunc::min {*}[lmap entry $columns { lindex $entry 2 }]]

# ---------------------------------------------------------------------------
# Names of ends
# ---------------------------------------------------------------------------
proc port_group {name} {
  foreach group {req bst upd evt scan} {
    if {[string match ${group}_* $name]} {
      return $group
    }
  }
  return $name
}

proc inserted {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![string match u_* [$inst getName]] && [regexp {^(BUF|HB|INV|CKINV)} $master]}]
}

proc module_of {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> module]} {
    return $module
  }
  if {[regexp {^([A-Za-z_]*[A-Za-z])} $name -> module]} {
    return "top $module"
  }
  return top
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_source {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [port_group [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[inserted $inst] && $depth < 20} {
      set input [signal_pin $inst in]
      if {$input ne "" && [$input getNet] ne "NULL"} {
        return [net_source [$input getNet] [expr {$depth + 1}]]
      }
    }
    return [module_of $inst]
  }
  return none
}

proc net_sinks {net {depth 0}} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks "port [port_group [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[inserted $inst] && $depth < 20} {
      set output [signal_pin $inst out]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[net_sinks [$output getNet] [expr {$depth + 1}]]
        continue
      }
    }
    lappend sinks [module_of $inst]
  }
  return [lsort -unique $sinks]
}

# ---------------------------------------------------------------------------
# Pin places
# ---------------------------------------------------------------------------
proc pin_xs {net} {
  set xs {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
  }
  return $xs
}

# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------
set crossing [lrepeat [llength $columns] 0]
set middle [lrepeat [llength $columns] 0]
set kinds [dict create]
set pairs [dict create]
set total 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set xs [pin_xs $net]
  if {[llength $xs] < 2} continue
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set index 0
  foreach entry $columns {
    lassign $entry x0 x1
    if {$low < $x0 && $high > $x1} {
      lset crossing $index [expr {[lindex $crossing $index] + 1}]
    }
    set centre [expr {($x0 + $x1) / 2}]
    if {$low < $centre && $high > $centre} {
      lset middle $index [expr {[lindex $middle $index] + 1}]
    }
    incr index
  }
  lassign [lindex $columns $column] x0 x1
  if {$cut_x ne ""} {
    set x0 [expr {round($cut_x * $units)}]
    set x1 $x0
  }
  if {!($low < $x0 && $high > $x1)} continue
  incr total

  set source [net_source $net]
  set sinks [net_sinks $net]
  set kind [expr {[string match port* $source] || [llength [lsearch -all -glob $sinks port*]] ? "port to cell" : "cell to cell"}]
  if {[string match clk* [$net getName]] || [$net getSigType] eq "CLOCK"} {
    set kind clock
  }
  dict incr kinds $kind
  dict incr pairs [list $kind $source [join $sinks ", "]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts [format "channel_crossings: %s, pin band below %.2f um" [file tail $stage_db] [um $band_top]]
puts ""
# Across its middle counts the nets of cells in the band below it too.
puts [format "%-8s %-18s %-12s %s" Column "x range (um)" "Nets across" "Across its middle"]
set index 0
foreach entry $columns count $crossing through $middle {
  lassign $entry x0 x1
  puts [format "%-8d %7.2f %-10.2f %-12d %d" $index [um $x0] [um $x1] $count $through]
  incr index
}

puts ""
if {$cut_x ne ""} {
  puts [format "Nets across x = %.2f um by kind" $cut_x]
} else {
  puts "Nets across column $column by kind"
}
dict for {kind count} $kinds {
  puts [format "  %-14s %5d" $kind $count]
}
puts [format "  %-14s %5d" total $total]

puts ""
puts [format "%-13s %5s  %-22s %s" Kind Nets Source Sinks]
set rows {}
dict for {key count} $pairs {
  lappend rows [list $count {*}$key]
}
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$listed - 1}]] {
  lassign $row count kind source sinks
  puts [format "%-13s %5d  %-22s %s" $kind $count $source $sinks]
}
