# ===========================================================================
# eco.tcl : top hand edits after repair
# ===========================================================================

# ---------------------------------------------------------------------------
# Scan runs between slices
# ---------------------------------------------------------------------------
# A chain leaves each slice by a weak output and runs to the next slice,
# or from the last one straight down over the slice to the die edge, where
# no cell can stand. Repair buffered these runs as if cells could stand
# anywhere on the way, and the legaliser pushed its buffers aside, which
# lengthened the wire: the runs missed their functional budget by up to
# 46 ps. Each run is therefore driven by one buffer in the spine at the
# slice pin, and its net is kept from later repair.

# The run from a slice output pin to the pin that it feeds: the buffers
# on the way are removed but for the last, which is placed at the slice
# pin and drives the far pin alone. A run already so driven is left.
proc drive_scan_run {slice_pin far_net master_name} {
  set slice_net [$slice_pin getNet]
  set cells {}
  set net $far_net
  while {$net ne $slice_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco: [$far_net getName] is not driven by buffers from [[$slice_pin getInst] getName]: [expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}] on [$net getName]"
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }

  if {[llength $cells] == 0} {
    set name scan_run[llength [find_instances * scan_run*]]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    set near_net [odb::dbNet_create [block] ${name}_out]
    foreach iterm [$far_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $near_net
      }
    }
    foreach bterm [$far_net getBTerms] {
      $bterm disconnect
      $bterm connect $near_net
    }
    [$buffer findITerm A] connect $far_net
    [$buffer findITerm Y] connect $near_net
    set far_net $near_net
  } else {
    set buffer [lindex $cells 0]
    if {[llength $cells] == 1 && [$buffer isDoNotTouch]} {
      return ""
    }
    foreach cell [lrange $cells 1 end] {
      set output [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $slice_net
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
  }

  # In the spine row nearest the pin, centred on it
  lassign [$slice_pin getAvgXY] -> pin_x pin_y
  set best ""
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$pin_x < [$box xMin] || $pin_x >= [$box xMax]} continue
    if {$best eq "" || abs([$box yCenter] - $pin_y) < abs([[$best getBBox] yCenter] - $pin_y)} {
      set best $row
    }
  }
  set site [[$best getSite] getWidth]
  set origin [lindex [$best getOrigin] 0]
  set width [[$buffer getMaster] getWidth]
  $buffer setOrient [$best getOrient]
  $buffer setLocation [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}] \
    [[$best getBBox] yMin]
  $buffer setPlacementStatus PLACED
  $far_net setDoNotTouch 1
  return $buffer
}

set run_buffers {}
set order $scan_slice_order
foreach name $order next [lrange $order 1 end] {
  set slice [[block] findInst $name]
  for {set chain 0} {$chain < 8} {incr chain} {
    set pin "scan_out\[$chain\]"
    if {$next eq ""} {
      set far_net [[[block] findBTerm $pin] getNet]
    } else {
      set far_net [[[[block] findInst $next] findITerm "scan_in\[$chain\]"] getNet]
    }
    set buffer [drive_scan_run [$slice findITerm $pin] $far_net $scan_run_buffer]
    if {$buffer ne ""} {
      lappend run_buffers $buffer
    }
  }
}

# The buffers stand side by side once legal, and stay there.
if {[llength $run_buffers]} {
  detailed_placement
  global_connect
  foreach buffer $run_buffers {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
  }
  puts "eco: [llength $run_buffers] scan runs between slices each driven by one buffer"
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# scan_en is held by case analysis, under which the timer gives its tree no
# slew, so repair shrank that tree's buffers: sign-off, which times the
# slew all the same, read 362 ps at 194 scan inputs. The tree is mended
# here with the case lifted and a fifth of the slew limit in hand, and its
# buffers are then kept from later repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect

set nets [list [[[block] findBTerm scan_en] getNet]]
set kept 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    lappend nets [[$inst findITerm Y] getNet]
    incr kept
  }
}
puts "eco: $kept buffers of the scan enable tree kept"
