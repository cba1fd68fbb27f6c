# ===========================================================================
# clock.tcl : memory clock pins taken off and hung on the tree
# ===========================================================================

# Clock pins of the macros whose masters match, each with its net; the pins
# are taken off their nets, so that the tree builder sees registers alone.
proc take_macro_clocks {masters pin_name} {
  set taken {}
  foreach inst [find_instances $masters] {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend taken [list $iterm $net]
    $iterm disconnect
  }
  return $taken
}

proc late_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival read at [get_full_name $pin]"
  }
  return $late
}

# Clock arrival at a pin on the rising edge, midway between early and late,
# as the port budgets count it; "" where the pin has no rising arrival
proc mid_clock_arrival {pin {scene ""}} {
  set command [list report_arrival -digits 3 $pin]
  if {$scene ne ""} {
    set command [list report_arrival -scene $scene -digits 3 $pin]
  }
  with_output_to_variable text $command
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean clock arrival over the given register clock pins that the rising
# edge clocks; the lockup latches, open on the falling one, are left out.
proc mean_clock_arrival_of {pins {scene ""}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [mid_clock_arrival $pin $scene]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "mean_clock_arrival_of: no register with a rising clock arrival among [llength $pins] pins"
  }
  return [list [expr {$sum / $count}] $count]
}

# Register clock pins, clock gates left out, as the port budgets count them
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    lappend pins $pin
  }
  return $pins
}

# A chain of count buffers from the output of the start cell to the pin,
# first along the start's row and then up beside the macro's pin edge
proc lay_clock_chain {name start iterm master count} {
  set block [block]
  lassign [$start getLocation] sx sy
  lassign [$iterm getAvgXY] -> px py
  set box [[$iterm getInst] getBBox]
  if {$px < [$box xCenter]} {
    set cx [expr {[$box xMin] - [dbu 2.5]}]
  } else {
    set cx [expr {[$box xMax] + [dbu 1.5]}]
  }
  set along [expr {abs($cx - $sx)}]
  set length [expr {$along + abs($py - $sy)}]
  set net [[$start findITerm Y] getNet]
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {$count > 1 ? double($index) / ($count - 1) : 1.0}]
    set reach [expr {$share * $length}]
    if {$reach <= $along} {
      set x [expr {round($sx + ($cx > $sx ? $reach : -$reach))}]
      set y $sy
    } else {
      set x $cx
      set y [expr {round($sy + ($py > $sy ? 1 : -1) * ($reach - $along))}]
    }
    set cell [odb::dbInst_create $block $master ${name}_$index]
    set out [odb::dbNet_create $block ${name}_${index}_out]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set net $out
  }
  $iterm connect $net
  return $cells
}

proc remove_clock_chain {iterm cells} {
  $iterm disconnect
  foreach cell [lreverse $cells] {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# Each memory's clock pin is driven through a chain of buffers from the
# root buffer, laid along the pin band and up the channel beside its pin
# edge. The chain's length is set by timing so that the memory is clocked
# at the registers' mean arrival (target, at the given scene), to within
# one buffer's delay.
proc hang_macro_clocks {taken master_name target scene {stage_delay 30.0}} {
  set master [[ord::get_db] findMaster $master_name]
  set number 0
  foreach entry $taken {
    lassign $entry iterm root
    set roots {}
    foreach load [$root getITerms] {
      if {[$load isInputSignal]} {
        lappend roots [$load getInst]
      }
    }
    if {[llength $roots] != 1} {
      error "hang_macro_clocks: [$root getName] drives [llength $roots] cells, not one root buffer"
    }
    set start [lindex $roots 0]
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set name clock_macro$number
    set count 3
    set tried {}
    while {![dict exists $tried $count]} {
      set cells [lay_clock_chain $name $start $iterm $master $count]
      estimate_parasitics -placement
      set arrival [late_clock_arrival $pin $scene]
      dict set tried $count $arrival
      remove_clock_chain $iterm $cells
      set step [expr {round(($target - $arrival) / $stage_delay)}]
      if {$step == 0} break
      set count [expr {max(2, $count + $step)}]
    }
    set best [lindex [lsort -real -index 1 [lmap {count arrival} $tried {
      list $count [expr {abs($arrival - $target)}] }]] 0 0]
    foreach cell [lay_clock_chain $name $start $iterm $master $best] {
      $cell setDoNotTouch 1
    }
    puts [format "clock tree: %s hung on %s by %d buffers, %.1f ps against %.1f" [$inst getName] \
      [$start getName] $best [dict get $tried $best] $target]
    incr number
  }
  estimate_parasitics -placement
}
