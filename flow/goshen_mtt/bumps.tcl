# ===========================================================================
# bumps.tcl : supply bump array and its feed points on M9
# ===========================================================================

# The bumps form an area array grown outward from the die centre, ring by
# ring, VDD and VSS alternating like a chessboard so that each bump's four
# neighbours are of the other rail. The pitch of 36 um lies within the
# range of fine-pitch micro-bumps and gives each rail a bump every 51 um on
# the diagonal, the spacing at which an M8 and M9 mesh of this kind drops
# about 1.3% at 1.6 W/mm2; at 40 um the west end of the spine, the densest
# part of the top and the furthest from a bump, came near the top's 2.0%.
# Each pad is half the pitch wide, which leaves room between pads for the
# assembly and covers two M9 straps of its rail. Sign-off takes the feed
# points where those straps run under the pad, three on each strap.
#
# Written to the stage's folder, a run at a time:
#   bumps.csv            one line a bump: name, net, centre and pad
#   bump_sources.csv     one line a feed point: net, layer, x, y
#   power_sources.toml   the feed points as sign-off's power.sources
#   bumps_VDD.vsrc, bumps_VSS.vsrc   the pads for the grid analysis

# ---------------------------------------------------------------------------
# Array
# ---------------------------------------------------------------------------
set die [[block] getDieArea]
set centre_x [expr {[um [$die xMin]] + [um [$die dx]] / 2}]
set centre_y [expr {[um [$die yMin]] + [um [$die dy]] / 2}]
set reach_x [expr {int(floor(([um [$die dx]] / 2 - $bump_pad / 2) / $bump_pitch))}]
set reach_y [expr {int(floor(([um [$die dy]] / 2 - $bump_pad / 2) / $bump_pitch))}]

set bumps {}
for {set ring 0} {$ring <= max($reach_x, $reach_y)} {incr ring} {
  for {set row -$ring} {$row <= $ring} {incr row} {
    for {set column -$ring} {$column <= $ring} {incr column} {
      if {max(abs($row), abs($column)) != $ring} continue
      if {abs($column) > $reach_x || abs($row) > $reach_y} continue
      set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
      set x [expr {$centre_x + $column * $bump_pitch}]
      set y [expr {$centre_y + $row * $bump_pitch}]
      lappend bumps [list B[llength $bumps] $net $x $y]
    }
  }
}

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------
# M9 straps of each net, as {x0 y0 x1 y1} in microns
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

set points {}
foreach bump $bumps {
  lassign $bump name net x y
  set half [expr {$bump_pad / 2}]
  set found 0
  foreach strap [dict get $straps $net] {
    lassign $strap x0 y0 x1 y1
    set strap_x [expr {($x0 + $x1) / 2}]
    if {abs($strap_x - $x) >= $half} continue
    foreach dy [list [expr {-$bump_pad / 4}] 0 [expr {$bump_pad / 4}]] {
      set point_y [expr {$y + $dy}]
      if {$point_y > $y0 && $point_y < $y1} {
        lappend points [list $net M9 $strap_x $point_y]
        incr found
      }
    }
  }
  if {!$found} {
    error "bumps: $name ($net) at $x $y has no $net strap under its pad"
  }
}

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
set handle [open $build_dir/bumps.csv w]
puts $handle "# bumps.csv : supply bumps, written by flow/goshen_mtt/bumps.tcl"
puts $handle "bump,net,x_um,y_um,pad_um"
foreach bump $bumps {
  lassign $bump name net x y
  puts $handle [format "%s,%s,%.3f,%.3f,%.1f" $name $net $x $y $bump_pad]
}
close $handle

set handle [open $build_dir/bump_sources.csv w]
puts $handle "# bump_sources.csv : feed points under the bumps, written by flow/goshen_mtt/bumps.tcl"
puts $handle "net,layer,x_um,y_um"
foreach point $points {
  puts $handle [format "%s,%s,%.3f,%.3f" {*}$point]
}
close $handle

set handle [open $build_dir/power_sources.toml w]
puts $handle "# power_sources.toml : feed points under the bumps, written by flow/goshen_mtt/bumps.tcl"
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set entries {}
  foreach point $points {
    lassign $point point_net layer x y
    if {$point_net eq $net} {
      lappend entries [format {["%s", %.3f, %.3f]} $layer $x $y]
    }
  }
  puts $handle "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
}
close $handle

foreach net {VDD VSS} {
  set handle [open $build_dir/bumps_$net.vsrc w]
  foreach bump $bumps {
    lassign $bump name bump_net x y
    if {$bump_net eq $net} {
      puts $handle [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
    }
  }
  close $handle
}

set counts [dict create VDD 0 VSS 0]
foreach bump $bumps {
  dict incr counts [lindex $bump 1]
}
puts [format "bumps: %d at %.0f um (%d VDD, %d VSS), %d feed points" [llength $bumps] $bump_pitch \
  [dict get $counts VDD] [dict get $counts VSS] [llength $points]]
