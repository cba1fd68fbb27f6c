# ===========================================================================
# channels.tcl : buffers in the pin band for nets between channels
# ===========================================================================

# Macro columns as {x0 x1 y0}, macros that overlap in x joined, in dbu
proc macro_columns {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin]]
  }
  set columns {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 x1 y0
    if {[llength $columns] && $x0 < [lindex $columns end 1]} {
      lassign [lindex $columns end] c0 c1 cy
      lset columns end [list [expr {min($c0, $x0)}] [expr {max($c1, $x1)}] [expr {min($cy, $y0)}]]
    } else {
      lappend columns [list $x0 $x1 $y0]
    }
  }
  return $columns
}

# The open area that a point lies in: band below every column, else the
# number of the gap between the columns that stand at its height.
proc channel_zone {x y columns band_top} {
  if {$y < $band_top} {
    return band
  }
  set gap 0
  foreach column $columns {
    lassign $column x0 x1 y0
    if {$y >= $y0 && $x >= $x1} {
      incr gap
    }
  }
  return $gap
}

# The x range of a gap just above the band, where a buffer can reach it
proc gap_range {gap columns band_top} {
  set left [[[block] getCoreArea] xMin]
  set right [[[block] getCoreArea] xMax]
  set index 0
  foreach column $columns {
    lassign $column x0 x1 y0
    if {$band_top >= $y0} {
      if {$index == $gap} {
        set right $x0
        break
      }
      set left $x1
      incr index
    }
  }
  return [list $left $right]
}

proc pin_zone {iterm columns band_top} {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  if {[[$inst getMaster] isBlock]} {
    # A macro pin belongs to the channel on its side of the macro.
    set box [$inst getBBox]
    set step [dbu 0.1]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $step : [$box xMax] + $step}]
  }
  return [channel_zone $x $y $columns $band_top]
}

# A net whose driver stands in one channel and whose loads stand in
# another has to run down to the pin band and up again, which a placer
# that counts straight wires does not see. Such loads get a buffer at the
# foot of their channel, held there while cells are placed, so that the
# placement sees the wire that routing will lay.
proc buffer_channel_crossings {master_name prefix {depth 2.0}} {
  set block [block]
  set master [[ord::get_db] findMaster $master_name]
  set columns [macro_columns]
  set band_top [tcl::mathfunc::min {*}[lmap column $columns { lindex $column 2 }]]
  set count [llength [find_instances $master_name $prefix*]]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} continue
    if {[lsearch -exact [lmap load $loads { [$load getMTerm] getName }] CLK] >= 0} continue
    set home [pin_zone $driver $columns $band_top]
    if {$home eq "band"} continue
    set away {}
    foreach load $loads {
      set zone [pin_zone $load $columns $band_top]
      if {$zone ne "band" && $zone ne $home} {
        dict lappend away $zone $load
      }
    }
    dict for {zone members} $away {
      set xs [lmap load $members { lindex [$load getAvgXY] 1 }]
      lassign [gap_range $zone $columns $band_top] left right
      set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set x [expr {min(max($x, $left + [dbu 1.0]), $right - [dbu 2.0])}]
      set y [expr {$band_top - [dbu $depth]}]
      set name "$prefix$count"
      incr count
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_out]
      foreach load $members {
        $load disconnect
        $load connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus FIRM
      $buffer setDoNotTouch 1
      incr added
    }
  }
  puts "buffer_channel_crossings: $added buffers for loads across a macro column"
  return $added
}

# Buffers held in the band may move once the cells around them are placed.
proc release_channel_buffers {prefix} {
  foreach inst [find_instances * $prefix*] {
    $inst setPlacementStatus PLACED
  }
}
