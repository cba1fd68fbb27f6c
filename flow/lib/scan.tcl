# ===========================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ===========================================================================

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of the same size and flavour, under the same
# name, with SE on scan_en and SI tied low until the chains are stitched.
# The masters differ in their pins, so each flop is made anew.
proc scan_swap {scan_enable {skip_pattern {}}} {
  set block [block]
  set db [ord::get_db]
  set enable [[$block findBTerm $scan_enable] getNet]
  set tie_master [$db findMaster [lindex $::kit_tie_low 0]]
  set tie [odb::dbInst_create $block $tie_master scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm [lindex $::kit_tie_low 1]] connect $tie_net

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} continue
    set name [$inst getName]
    if {$skip_pattern ne "" && [regexp $skip_pattern $name]} continue
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect $tie_net
    $scan setDoNotTouch $dont_touch
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped for scan flops"
  return $swapped
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Chains are cut by x into strips of equal length, west to east. Each
# chain climbs the west half of its strip and comes back down the east
# half, so that both ends lie near the pin edge, and ends in a lockup
# latch (DLLx1, open while the clock is low) on the clock of its last
# flop, which gives the next chain half a period of hold margin.
proc scan_stitch {chains scan_in scan_out} {
  set block [block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan_stitch: $count scan flops for $chains chains"
  }
  set tie_net [$block findNet scan_tie_low]

  set flops [lsort -integer -index 0 $flops]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

    # scan_in[k] to the first flop, then each QN to the next SI
    set port [$block findBTerm "$scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
      $port connect $previous
    }
    foreach entry $order {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Lockup latch to scan_out[k], whose constant driver goes
    set last_flop [lindex $order end 2]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
    set out_net [[$block findBTerm "$scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[lsort -unique [lmap term [$driver getITerms] { expr {[$term getNet] ne "NULL" && [$term isOutputSignal]} }]] eq "0"} {
          odb::dbInst_destroy $driver
        }
      }
    }
    [$latch findITerm Q] connect $out_net
    lassign [[lindex $order end 2] getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts "scan_stitch: chain $chain holds [llength $order] flops"
  }

  remove_unread_ties
}

# Tie cells whose net is no longer read
proc remove_unread_ties {} {
  set removed 0
  foreach inst [[block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set unread 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set unread 0
      }
    }
    if {$unread} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "remove_unread_ties: $removed tie cells removed"
}
