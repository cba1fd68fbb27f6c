# ===========================================================================
# scan.tcl : top scan chains through the slices
# ===========================================================================

# The top's chains run through the slices, so the top gives placement its
# own stitching in place of the one by location alone. Chain k (k = 0 to 7) takes scan_in[k],
# one eighth of the top's clk flops, a lockup latch, then chain k of every
# slice in the order below, neighbour to neighbour, and leaves by the last
# slice's scan_out[k]. Chain 8 holds the pclk flops alone and ends in a
# lockup latch on pclk. Flops with an asynchronous clear (reset
# synchronisers and port flops) were never swapped and stay out, and no
# chain ends on a synchroniser's first stage.
set scan_slice_order {u_slice0 u_slice1 u_slice2 u_slice3 u_slice7 u_slice6 u_slice5 u_slice4}
set scan_first_stage_pattern {first_stage}

# The net on an instance pin, made under the given name if the pin is open
proc scan_pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# Takes an input pin off its net, a tie until now, and onto another
proc scan_rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Gives a port the net given in place of its constant one. Synthesis drove
# the constant through a buffer, which is removed with its net, so that no
# cell is left without a load; the tie cell goes at the end of the stitching.
proc scan_drive_port {port_name net} {
  set port [[block] findBTerm $port_name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    scan_remove_unread $old
  }
  $port connect $net
}

# Removes a net that nothing reads, and the buffers that drove it back to
# the first net that is still read
proc scan_remove_unread {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver $iterm
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} return
      set next [[$inst findITerm A] getNet]
      puts "scan_drive_port: [$inst getName] removed, its output no longer read"
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Flops ordered along a strip: up the west half, down the east half
proc scan_order {flops} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat \
    [lsort -integer -increasing -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $flops $half end]]]
}

# Chains the flops from the net given, each QN to the next SI, and returns
# the last flop's QN net
proc scan_link {order previous chain} {
  foreach entry $order {
    set inst [lindex $entry 2]
    scan_rewire [$inst findITerm SI] $previous
    set previous [scan_pin_net [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
  }
  return $previous
}

# A lockup latch after the last flop, open while its clock is low. It
# takes the clock ahead of the last flop's clock gate, if it has one: the
# latch stands by the next slice, and on the gate's branch it would stretch
# that branch across the die. The gates are open while the chains shift.
proc scan_lockup {name last_flop data} {
  set latch [odb::dbInst_create [block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $data
  set clock [[$last_flop findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set clock [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  [$latch findITerm CLK] connect $clock
  lassign [$last_flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return [scan_pin_net [$latch findITerm Q] "${name}_q"]
}

proc stitch_level_chains {} {
  set block [block]
  set scan_in scan_in
  set scan_out scan_out

  # Scan flops by clock domain
  set pclk_flops [dict create]
  foreach inst [all_registers -clock pclk -cells] {
    dict set pclk_flops [[sta::sta_to_db_inst $inst] getName] 1
  }
  set core {}
  set apb {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[dict exists $pclk_flops [$inst getName]]} {
      lappend apb [list $x $y $inst]
    } else {
      lappend core [list $x $y $inst]
    }
  }
  if {[llength $core] < 8 || ![llength $apb]} {
    error "scan_stitch: [llength $core] clk and [llength $apb] pclk scan flops"
  }

  # Chains 0 to 7: the top's segment, a lockup latch, then the slices
  set core [lsort -integer -index 0 $core]
  set count [llength $core]
  for {set chain 0} {$chain < 8} {incr chain} {
    set strip [lrange $core [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
    set order [scan_order $strip]
    set port [$block findBTerm "$scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
      $port connect $previous
    }
    set previous [scan_link $order $previous $chain]
    set previous [scan_lockup "scan_lockup$chain" [lindex $order end 2] $previous]
    foreach name $::scan_slice_order {
      set slice [$block findInst $name]
      scan_rewire [$slice findITerm "$scan_in\[$chain\]"] $previous
      set previous [scan_pin_net [$slice findITerm "$scan_out\[$chain\]"] "${name}_scan_out$chain"]
    }
    scan_drive_port "$scan_out\[$chain\]" $previous
    puts "scan_stitch: chain $chain holds [llength $order] top flops and [llength $::scan_slice_order] slice chains"
  }

  # Chain 8: the pclk flops alone. Its last flop is swapped for the last
  # one that is no synchroniser's first stage.
  set order [scan_order $apb]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *$::scan_first_stage_pattern* [[lindex $order $index 2] getName]]} break
  }
  if {$index < 0} {
    error "scan_stitch: every pclk flop is a synchroniser's first stage"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  set port [$block findBTerm "$scan_in\[8\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in\[8\]"]
    $port connect $previous
  }
  set previous [scan_link $order $previous 8]
  set previous [scan_lockup scan_lockup8 [lindex $order end 2] $previous]
  scan_drive_port "$scan_out\[8\]" $previous
  puts "scan_stitch: chain 8 holds [llength $order] pclk flops"

  remove_unread_ties
}

# ---------------------------------------------------------------------------
# Order by clock leaf
# ---------------------------------------------------------------------------
# The cells of a chain from its scan input to its lockup latch, in order,
# with the net that feeds the first flop and the buffers passed on the way
proc scan_chain_cells {port_name} {
  set net [[[block] findBTerm $port_name] getNet]
  set cells {}
  set buffers {}
  set feed ""
  while {1} {
    set next ""
    set queue [list $net]
    while {[llength $queue] && $next eq ""} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup* [$inst getName]])} {
          set next $inst
          if {$feed eq ""} {
            set feed $current
          }
          break
        }
        if {[string match BUF* $master]} {
          lappend buffers $inst
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      error "scan_order: chain from $port_name ends after [llength $cells] cells"
    }
    lappend cells $next
    if {[string match scan_lockup* [$next getName]]} break
    set net [[$next findITerm QN] getNet]
  }
  return [list $cells $feed $buffers]
}

# Once the tree is built, each chain is ordered anew so that flops on one
# leaf of the tree follow each other, since a hop between leaves carries
# their skew and the derates of both branches, which the timer counts as a
# hold miss to be padded. The leaves are taken in the order in which the
# chain first met them, so its route over the die stays much the same.
proc order_level_chains {} {
  set block [block]
  for {set chain 0} {$chain <= 8} {incr chain} {
    lassign [scan_chain_cells "scan_in\[$chain\]"] cells feed buffers
    set latch [lindex $cells end]
    set flops [lrange $cells 0 end-1]

    set first [dict create]
    set keyed {}
    set index 0
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {![dict exists $first $leaf]} {
        dict set first $leaf $index
      }
      lappend keyed [list [dict get $first $leaf] $index $flop]
      incr index
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match *$::scan_first_stage_pattern* [[lindex $order $last] getName]]} break
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Rewire: the first flop on the chain's feed, each next one on the QN
    # of the one before, the latch on the last
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    [$latch findITerm D] disconnect
    set previous $feed
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    [$latch findITerm D] connect $previous

    # Buffers that fed scan inputs alone are left without a load.
    set removed 0
    foreach buffer [lreverse $buffers] {
      set output [[$buffer findITerm Y] getNet]
      if {[llength [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
      if {[llength [$output getBTerms]]} continue
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
    puts "scan_order: chain $chain of [llength $order] flops on [dict size $first] clock leaves, $removed buffers removed"
  }
}
