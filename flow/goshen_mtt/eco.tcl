# ===========================================================================
# eco.tcl : top hand edits after repair
# ===========================================================================

# ---------------------------------------------------------------------------
# Scan outputs
# ---------------------------------------------------------------------------
# Each chain output runs straight down over the last slice of the scan
# order, from its pin on the spine to the die edge, where no cell can
# stand. Repair buffers such a net as if it could, and the legaliser then
# pushes the buffers into the channels, which doubles the wire. The port's
# own buffer is therefore put in the spine at the slice pin, drives the
# whole run alone, and its net is kept from later repair.
set exit_slice [[block] findInst [lindex $scan_slice_order end]]
set exit_buffers {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [[block] findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set slice_pin [$exit_slice findITerm "scan_out\[$chain\]"]
  set slice_net [$slice_pin getNet]

  # Buffers between the slice pin and the port, the port's own first
  set chain_cells {}
  set net $port_net
  while {$net ne $slice_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco: scan_out\[$chain\] is not driven by buffers from [$exit_slice getName]"
    }
    lappend chain_cells $driver
    set net [[$driver findITerm A] getNet]
  }
  set port_buffer [lindex $chain_cells 0]
  if {[llength $chain_cells] == 1 && [$port_buffer isDoNotTouch]} continue

  foreach cell [lrange $chain_cells 1 end] {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  set input [$port_buffer findITerm A]
  $input disconnect
  $input connect $slice_net
  $port_buffer swapMaster [[ord::get_db] findMaster $scan_exit_buffer]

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
  set width [[$port_buffer getMaster] getWidth]
  $port_buffer setOrient [$best getOrient]
  $port_buffer setLocation [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}] \
    [[$best getBBox] yMin]
  $port_buffer setPlacementStatus PLACED
  $port_net setDoNotTouch 1
  lappend exit_buffers $port_buffer
  puts "eco: scan_out\[$chain\] driven from [$exit_slice getName] by [$port_buffer getName], [expr {[llength $chain_cells] - 1}] buffers removed"
}

# The buffers stand side by side once legal, and stay there.
detailed_placement
foreach buffer $exit_buffers {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
