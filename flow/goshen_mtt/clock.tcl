# ===========================================================================
# clock.tcl : top H-tree to the slices and local trees
# ===========================================================================

# Clocks stay ideal until the tree is built. Its wires run on M6 and M7,
# so their estimate is taken from M6. The layers of clocks bind the nets
# that reach no register or macro, which are the tree's own.
set_wire_rc -clock -layer M6
set_routing_layers -clock $htree_layers

# ---------------------------------------------------------------------------
# Placing the buffers
# ---------------------------------------------------------------------------
# A buffer is centred on its point in the row that holds the point, with
# the row's orientation. A pair at one point takes the rows just below and
# above it, which mirror each other, so both see the same wire.
proc row_at {x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "clock tree: no row at [um $x] [um $y] um"
}

proc place_clock_buffer {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set row [row_at [dbu $x] [dbu $y]]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set left [expr {$origin + round(([dbu $x] - [$master getWidth] / 2 - $origin) / double($site)) * $site}]
  set inst [odb::dbInst_create [block] $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc hang {inst net} {
  [$inst findITerm A] connect $net
}

# Register clock pins behind a net, through buffers, inverters and gates
proc register_pins_below {net} {
  if {![info exists ::register_clock_pins]} {
    set ::register_clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set ::register_clock_pins [get_full_name $pin] $pin
    }
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[register_pins_below [$output getNet]]
      continue
    }
    set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $::register_clock_pins $name]} {
      lappend found [dict get $::register_clock_pins $name]
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Balance after routing
# ---------------------------------------------------------------------------
# The tree stage balances the local trees on placement estimates and on the
# slice's view, which gives only its earliest and latest register. Routed
# and extracted, the taps read 27 ps later than estimated and the slice's
# registers' mean some 7 ps later than the view's midpoint, so that the
# top's registers came 35 ps ahead of the slices' (commit 6a0e7ee, flat at
# SS), and a port budget counted from the mean of all registers lost as
# much. Here each local tree's delay chain is lengthened or shortened by
# whole buffers, until its registers' mean comes nearest to the taps' mean
# plus the slice's mean latency, which its abstract stage writes.
proc routed_clock_balance {} {
  set handle [open $::slice_dir/${::slice_master}_ss.latency]
  lassign [read $handle] latency
  close $handle
  if {![string is double -strict $latency]} {
    error "clock balance: no latency in $::slice_dir/${::slice_master}_ss.latency"
  }
  set taps [lmap inst [find_instances $::slice_master] { get_pins [$inst getName]/clk }]
  lassign [mean_clock_arrival_of $taps slow] tap_mean tap_count
  if {$tap_count != 8} {
    error "clock balance: $tap_count slice clock pins with an arrival, not 8"
  }
  set target [expr {$tap_mean + $latency}]

  # The stage delay of the chains' buffers as extracted
  set delays {}
  foreach cell [find_instances $::clock_delay_cell clock_delay*] {
    set a [mid_clock_arrival [get_pins [$cell getName]/A] slow]
    set y [mid_clock_arrival [get_pins [$cell getName]/Y] slow]
    if {$a ne "" && $y ne ""} {
      lappend delays [expr {$y - $a}]
    }
  }
  if {![llength $delays]} {
    error "clock balance: no delay chain buffer with a clock arrival"
  }
  set stage_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts [format "clock balance: taps at %.1f ps, slice latency %.1f ps, target %.1f ps, %.1f ps a delay buffer" \
    $tap_mean $latency $target $stage_delay]

  set row_height [[[lindex [[block] getRows] 0] getBBox] dy]
  set changed 0
  for {set index 0} {$index < 4} {incr index} {
    set root [[block] findInst clock_root$index]
    if {$root eq "NULL"} {
      error "clock balance: no clock_root$index"
    }
    set pins [register_pins_below [[$root findITerm Y] getNet]]
    lassign [mean_clock_arrival_of $pins slow] mean count
    set step [expr {round(($target - $mean) / $stage_delay)}]
    set chain [lsort -dictionary [lmap cell [find_instances * clock_delay${index}_*] { $cell getName }]]
    if {$step > 8 || $step < -[llength $chain]} {
      error [format "clock balance: local tree %d at %.1f ps against %.1f asks %d buffers" $index $mean $target $step]
    }
    set input [$root findITerm A]
    lassign [$root getLocation] x y
    if {$step > 0} {
      for {set k 0} {$k < $step} {incr k} {
        set name clock_delay${index}_[expr {[llength $chain] + $k}]
        set feed [$input getNet]
        set cell [place_clock_buffer $name $::clock_delay_cell [um $x] \
          [um [expr {$y - ([llength $chain] + $k + 1) * $row_height + $row_height / 2}]]]
        set net [clock_net ${name}_out]
        $input disconnect
        hang $cell $feed
        drive $cell $net
        $input connect $net
        $cell setDoNotTouch 1
      }
    } else {
      # The buffers nearest the root go first.
      for {set k 0} {$k < -$step} {incr k} {
        set cell [[$input getNet] getFirstOutput]
        set cell [$cell getInst]
        if {![string match clock_delay${index}_* [$cell getName]]} {
          error "clock balance: [$cell getName] drives clock_root$index, not a delay buffer"
        }
        set out [$input getNet]
        set feed [[$cell findITerm A] getNet]
        $input disconnect
        $cell setDoNotTouch 0
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
        $input connect $feed
      }
    }
    incr changed [expr {abs($step)}]
    puts [format "clock balance: local tree %d, %d registers at %.1f ps, %+d delay buffers" \
      $index $count $mean $step]
  }
  return $changed
}

if {$stage ne "cts"} return

# ---------------------------------------------------------------------------
# Tree points
# ---------------------------------------------------------------------------
# The trunk climbs from the clock pin to the spine centre, the first level
# runs east and west to the branch points between columns 0 and 1 and
# between 2 and 3, the second level to the four column centres, and the
# third north and south to a tap buffer in front of each slice clock pin.
set port [[block] findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [um [$port_box xCenter]]

set taps {}
set south_top 0
set north_bottom 1e9
foreach inst [find_instances $slice_master] {
  set box [[$inst findITerm clk] getBBox]
  lappend taps [list [$inst getName] [um [$box xCenter]] [um [$box yCenter]]]
  set outline [$inst getBBox]
  if {[$outline yMin] < [[[block] getDieArea] yCenter]} {
    set south_top [expr {max($south_top, [um [$outline yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [um [$outline yMin]])}]
  }
}
set spine_centre [expr {($south_top + $north_bottom) / 2}]
set columns [lsort -real -unique [lmap tap $taps { lindex $tap 1 }]]
if {[llength $columns] != 4 || [llength $taps] != 8} {
  error "clock tree: [llength $taps] slice clock pins in [llength $columns] columns"
}
set centre_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set branches [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
if {abs($centre_x - $pin_x) > 1.0} {
  error "clock tree: clock pin at [format %.3f $pin_x] um, spine centre at [format %.3f $centre_x] um"
}

# ---------------------------------------------------------------------------
# Sinks off the port
# ---------------------------------------------------------------------------
# Every clock pin leaves the port net, which then feeds the root buffer
# alone: slice pins go to their taps and the top's own sinks to the local
# tree of the nearest column.
set port_net [$port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# The root buffer stands in the first row above the pin, and a repeater
# halves the climb of the middle channel.
set half_row [expr {[um [[[lindex [[block] getRows] 0] getBBox] dy]] / 2}]
set root_y [expr {[um [$port_box yMax]] + $half_row}]
set root [place_clock_buffer htree_root $htree_cells(trunk) $pin_x $root_y]
hang $root $port_net
set trunk_net [clock_net htree_trunk]
drive $root $trunk_net

set repeater [place_clock_buffer htree_repeater $htree_cells(trunk) $pin_x \
  [expr {($root_y + $spine_centre) / 2}]]
hang $repeater $trunk_net
set centre_net [clock_net htree_centre]
drive $repeater $centre_net

# ---------------------------------------------------------------------------
# First and second levels
# ---------------------------------------------------------------------------
set below [expr {$spine_centre - $half_row}]
set above [expr {$spine_centre + $half_row}]
set branch_nets {}
foreach side {west east} branch_x $branches y [list $below $above] {
  set inst [place_clock_buffer htree_centre_$side $htree_cells(level1) $centre_x $y]
  hang $inst $centre_net
  set net [clock_net htree_$side]
  drive $inst $net
  lappend branch_nets $net
}

set column_nets {}
foreach branch_x $branches net $branch_nets index {0 1} {
  foreach side {west east} y [list $below $above] {
    set column [expr {2 * $index + ($side eq "east")}]
    set inst [place_clock_buffer htree_branch${index}_$side $htree_cells(level2) $branch_x $y]
    hang $inst $net
    set column_net [clock_net htree_column$column]
    drive $inst $column_net
    lappend column_nets $column_net
  }
}

# ---------------------------------------------------------------------------
# Third level and taps
# ---------------------------------------------------------------------------
# Each tap buffer stands in the spine row nearest its slice clock pin and
# drives that pin alone.
proc spine_row_y {x y} {
  set best ""
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[dbu $x] < [$box xMin] || [dbu $x] >= [$box xMax]} continue
    set centre [um [$box yCenter]]
    if {$centre <= $::south_top || $centre >= $::north_bottom} continue
    if {$best eq "" || abs($centre - $y) < abs($best - $y)} {
      set best $centre
    }
  }
  return $best
}

set tap_nets {}
foreach tap $taps {
  lassign $tap name x y
  set column [lsearch -real $columns $x]
  set inst [place_clock_buffer htree_tap_$name $htree_cells(tap) $x [spine_row_y $x $y]]
  hang $inst [lindex $column_nets $column]
  set net [clock_net clock_tap_$name]
  drive $inst $net
  [[[block] findInst $name] findITerm clk] connect $net
  lappend tap_nets $net
}

# ---------------------------------------------------------------------------
# Local roots
# ---------------------------------------------------------------------------
# The top's own sinks hang on a local root beside each column centre, on
# the side of its branch point, and go to the column nearest them in x.
# Each root is fed from its branch point, one level above the taps, which
# leaves the local trees the time they need to reach the port strips. The
# feeds stand beside the branch buffers, one on each side, so that both
# branch points carry the same load.
set local_nets {}
set local_roots {}
foreach column_x $columns index {0 1 2 3} {
  set branch_x [lindex $branches [expr {$index / 2}]]
  set toward [expr {$branch_x > $column_x ? 1 : -1}]
  set feed [place_clock_buffer htree_feed$index $htree_cells(feed) \
    [expr {$branch_x - $toward * $local_feed_offset}] $below]
  hang $feed [lindex $branch_nets [expr {$index / 2}]]
  set feed_net [clock_net clock_feed$index]
  drive $feed $feed_net
  set root [place_clock_buffer clock_root$index $local_root_buffer \
    [expr {$column_x + $toward * $local_feed_offset}] $below]
  hang $root $feed_net
  set net [clock_net clock_local$index]
  drive $root $net
  lappend local_nets $net
  lappend local_roots $root
}

set counts {0 0 0 0}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set x [um [lindex [$inst getLocation] 0]]
  set nearest 0
  foreach column_x $columns index {0 1 2 3} {
    if {abs($x - $column_x) < abs($x - [lindex $columns $nearest])} {
      set nearest $index
    }
  }
  $iterm connect [lindex $local_nets $nearest]
  lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
}
puts "clock tree: local roots take [join $counts {, }] sinks"

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The placer saw ideal clocks, and left some gates by their enable logic
# far from their registers. Each gate moves to the centre of its loads, so
# that its branch is no longer than they need.
foreach inst [find_instances ICG*] {
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
  }]
  if {![llength $loads]} continue
  set xs [lmap load $loads { lindex [$load getLocation] 0 }]
  set ys [lmap load $loads { lindex [$load getLocation] 1 }]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The tree's buffers keep their places from here on; the cells that they
# displace give way.
detailed_placement
foreach inst [concat [find_instances * htree_*] $local_roots] {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
# The tree's own nets get double width and spacing.
set htree_nets [concat [list $trunk_net $centre_net] $branch_nets $column_nets]
create_ndr -name htree -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
foreach net $htree_nets {
  assign_ndr -ndr htree -net [$net getName]
}

set lengths {}
foreach tap $taps {
  lassign $tap name x y
  set branch [lindex $branches [expr {$x > $centre_x}]]
  lappend lengths [expr {abs($spine_centre - $root_y) + abs($branch - $centre_x)
    + abs($x - $branch) + abs($y - $spine_centre)}]
}
puts [format "clock tree: %.1f to %.1f um of wire from the root buffer to each tap, five buffers" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]

# ---------------------------------------------------------------------------
# Local trees
# ---------------------------------------------------------------------------
# The branches behind the clock gates are built first, so that the trees
# from the local roots and from pclk then balance each gate by the delay
# behind it. No tree waits for another: the local trees are timed to the
# slices below.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend found [[$inst findITerm GCLK] getNet]
    }
  }
  return $found
}

set tree_roots [concat $local_nets [list [[block] findNet pclk]]]
set gated {}
foreach net $tree_roots {
  lappend gated {*}[gated_nets $net]
}
clock_tree_synthesis -clk_nets [lmap net $gated { $net getName }] \
  -buf_list $clock_buffers -max_skew $clock_max_skew -no_tree_balance
clock_tree_synthesis -clk_nets [lmap net $tree_roots { $net getName }] \
  -buf_list $clock_buffers -max_skew $clock_max_skew -no_tree_balance

# Insertion inside the slice, early and late, from its timing view at the
# given slew on its clock pin
proc slice_insertion {file slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set block [string range $text $start [string first "pin(" $text [expr {$start + 10}]]]
  set found {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $block]
    if {$at < 0 || ![regexp -start $at {cell_rise\(([a-z_0-9]+)\)[^"]*"([^"]+)"} $block -> table values]} {
      error "clock tree: no $kind clock tree path on clk in $file"
    }
    set values [split $values ,]
    set index 0
    if {$table ne "scalar"} {
      regexp "lu_table_template\\($table\\)\[^\"\]*\"(\[^\"\]+)\"" $text -> index
      set index [split $index ,]
    }
    set value [lindex $values end]
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] v0 [lrange $values 0 end-1] v1 [lrange $values 1 end] {
      if {$slew <= $high} {
        set value [expr {$v0 + ($v1 - $v0) * (max($slew, $low) - $low) / ($high - $low)}]
        break
      }
    }
    lappend found $value
  }
  return $found
}


# Buffers put between a local root and its feed, stacked in the rows below
# the root, until the root's arrival at SS comes nearest to the delay asked
proc delay_root {root index wanted} {
  set input [$root findITerm A]
  set probe [get_pins [$root getName]/A]
  lassign [$root getLocation] x y
  set row_height [[[lindex [[block] getRows] 0] getBBox] dy]
  set cells {}
  set start [late_clock_arrival $probe slow]
  set arrival $start
  while {$arrival < $start + $wanted} {
    set before $arrival
    set name clock_delay${index}_[llength $cells]
    set feed [$input getNet]
    set cell [place_clock_buffer $name $::clock_delay_cell [um $x] \
      [um [expr {$y - ([llength $cells] + 1) * $row_height + $row_height / 2}]]]
    set net [clock_net ${name}_out]
    $input disconnect
    hang $cell $feed
    drive $cell $net
    $input connect $net
    lappend cells $cell
    estimate_parasitics -placement
    set arrival [late_clock_arrival $probe slow]
    if {$arrival - $start - $wanted > $start + $wanted - $before} {
      $input disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      $input connect $feed
      set cells [lrange $cells 0 end-1]
      estimate_parasitics -placement
      set arrival $before
      break
    }
  }
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
  return [list [llength $cells] [expr {$arrival - $start}]]
}

# ---------------------------------------------------------------------------
# Scan order
# ---------------------------------------------------------------------------
order_level_chains

# ---------------------------------------------------------------------------
# Local delay
# ---------------------------------------------------------------------------
# The slices' registers are clocked at the tap arrival plus the slice's own
# insertion, which its SS view gives against the slew at its clock pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slice_lib [lindex [dict get $extra_libs ss] 0]
set tap_arrivals {}
set insertions {}
foreach tap $taps {
  set pin [get_pins [lindex $tap 0]/clk]
  lassign [slice_insertion $slice_lib [get_property $pin slew_max_rise]] early late
  lappend tap_arrivals [late_clock_arrival $pin slow]
  lappend insertions [expr {($early + $late) / 2}]
}
set tap_mean [expr {[tcl::mathop::+ {*}$tap_arrivals] / 8}]
set insertion [expr {[tcl::mathop::+ {*}$insertions] / 8}]
set target [expr {$tap_mean + $insertion}]

# Each local tree is then delayed by a chain of buffers ahead of its root,
# until its registers' mean arrival meets that of the slices.
foreach net $local_nets root $local_roots index {0 1 2 3} {
  set pins [register_pins_below $net]
  set lates [lmap pin $pins { late_clock_arrival $pin slow }]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  lassign [delay_root $root $index [expr {$target - $mean}]] count added
  puts [format "clock tree: local tree %d, %d registers at %.1f ps, %d delay cells, %+.1f ps" \
    $index [llength $pins] $mean $count $added]
}
puts [format "clock tree: taps at %.1f ps and slice insertion %.1f ps at SS, so slice registers at %.1f ps" \
  $tap_mean $insertion $target]

# Repair must leave the tree's nets as they were built.
foreach net $htree_nets {
  $net setDoNotTouch 1
}
