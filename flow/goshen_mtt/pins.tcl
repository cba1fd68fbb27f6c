# ===========================================================================
# pins.tcl : top pins by group, edge and layer
# ===========================================================================

# Requests leave by the west edge and bursts by the east edge, engine 0
# northmost, each engine's ports spread over its eighth of the edge on
# alternate layers. The update, APB, reset, test and clock ports sit on the
# south edge round the clock pin, which faces the middle channel at the die
# centre. Every pin stands on a track at least two tracks from the next pin
# of its layer, and off the tracks that a supply shape blocks between the
# edge and the first slice.

# ---------------------------------------------------------------------------
# Ports by pattern
# ---------------------------------------------------------------------------
# Names matching the patterns, each pattern's bits in ascending order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern $name]} continue
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# The ports of each engine: its valid and ready bits, then its slice of
# the data bus, the width of which follows from the bus and engine count
proc engine_ports {valid ready data} {
  set valids [ports_matching [list $valid*]]
  set engines [llength $valids]
  set bus [ports_matching [list $data*]]
  set width [expr {[llength $bus] / $engines}]
  set groups {}
  for {set engine 0} {$engine < $engines} {incr engine} {
    lappend groups [concat $valid\[$engine\] $ready\[$engine\] \
      [lrange $bus [expr {$engine * $width}] [expr {($engine + 1) * $width - 1}]]]
  }
  return $groups
}

# ---------------------------------------------------------------------------
# Free tracks
# ---------------------------------------------------------------------------
# Boxes of every supply shape, via layers included, by layer name
proc supply_boxes {} {
  set boxes [dict create]
  foreach name {VDD VSS} {
    foreach swire [[[block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach shape [$box getViaBoxes] {
            dict lappend boxes [[$shape getTechLayer] getName] \
              [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } else {
          dict lappend boxes [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Tracks of a layer along an edge, inside [low, high], whose wire from the
# edge through the corridor {x0 y0 x1 y1} clears every supply box of the
# layer by its spacing and one track more, since wide straps ask for more
# than the least spacing. Coordinates are in database units.
proc free_tracks {boxes layer_name low high corridor} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing] + [$layer getPitch]}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  lassign $corridor cx0 cy0 cx1 cy1
  set blocked {}
  if {[dict exists $boxes $layer_name]} {
    foreach box [dict get $boxes $layer_name] {
      lassign $box x0 y0 x1 y1
      if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} continue
      if {$vertical} {
        lappend blocked [list [expr {$x0 - $keep}] [expr {$x1 + $keep}]]
      } else {
        lappend blocked [list [expr {$y0 - $keep}] [expr {$y1 + $keep}]]
      }
    }
  }
  set blocked [lsort -integer -index 0 $blocked]
  set free {}
  set next 0
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    while {$next < [llength $blocked] && [lindex $blocked $next 1] <= $track} {
      incr next
    }
    set hit 0
    for {set index $next} {$index < [llength $blocked]} {incr index} {
      lassign [lindex $blocked $index] from to
      if {$from >= $track} break
      if {$to > $track} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      lappend free $track
    }
  }
  return $free
}

# ---------------------------------------------------------------------------
# Placing
# ---------------------------------------------------------------------------
set pin_positions [dict create]

# The pin must land where it was put: a pin that the placer moves off its
# track would break the spacing that the slots keep.
proc put_pin {port layer x y} {
  place_pin -pin_name $port -layer $layer -location [list [um $x] [um $y]] -force_to_die_boundary
  set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
  set vertical [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"}]
  set placed [expr {$vertical ? [$box xCenter] : [$box yCenter]}]
  set wanted [expr {$vertical ? $x : $y}]
  if {$placed != $wanted} {
    error "pins: $port went to [um $placed] in place of [um $wanted] on $layer"
  }
  dict set ::pin_positions $port [list $layer $x $y]
}

# Takes the free track nearest the target that has no taken track within
# the pin gap (tracks of a layer lie on its pitch), and marks it taken
proc take_track {free target pitch taken_name} {
  upvar $taken_name taken
  set count [llength $free]
  set low [lsearch -sorted -integer -bisect $free $target]
  set high [expr {$low + 1}]
  while {$low >= 0 || $high < $count} {
    if {$high >= $count || ($low >= 0 && $target - [lindex $free $low] <= [lindex $free $high] - $target)} {
      set track [lindex $free $low]
      incr low -1
    } else {
      set track [lindex $free $high]
      incr high
    }
    set clear 1
    for {set step 0} {$step < $::pin_tracks} {incr step} {
      if {[dict exists $taken [expr {$track - $step * $pitch}]]
          || [dict exists $taken [expr {$track + $step * $pitch}]]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict set taken $track 1
      return $track
    }
  }
  error "pins: no free track left near [um $target]"
}

# ---------------------------------------------------------------------------
# West and east edges
# ---------------------------------------------------------------------------
# Each engine takes one eighth of the edge from the north, its ports evenly
# spread over it, alternating between the side layers.
proc place_side {groups edge_x corridor layers} {
  set die [[block] getDieArea]
  set margin [dbu 1.0]
  set free {}
  set taken {}
  set pitches {}
  foreach layer $layers {
    lappend free [free_tracks $::supply_boxes $layer [expr {[$die yMin] + $margin}] \
      [expr {[$die yMax] - $margin}] $corridor]
    lappend taken [dict create]
    lappend pitches [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  }
  set band [expr {double([$die dy] - 2 * $margin) / [llength $groups]}]
  set top [expr {[$die yMax] - $margin}]
  set group_index 0
  foreach ports $groups {
    set index 0
    foreach port $ports {
      set which [expr {$index % [llength $layers]}]
      set target [expr {round($top - ($group_index + ($index + 0.5) / [llength $ports]) * $band)}]
      set layer_taken [lindex $taken $which]
      set y [take_track [lindex $free $which] $target [lindex $pitches $which] layer_taken]
      lset taken $which $layer_taken
      put_pin $port [lindex $layers $which] $edge_x $y
      incr index
    }
    incr group_index
  }
}

# The placer notes every pin that it pulls onto the die edge; put_pin
# checks the position along the edge instead.
suppress_message PPL 70
set supply_boxes [supply_boxes]
set die [[block] getDieArea]

set west_corridor [list [$die xMin] [$die yMin] [dbu $west_x] [$die yMax]]
place_side [engine_ports req_valid req_ready req_data] [$die xMin] $west_corridor $side_layers

set east_corridor [list [dbu $east_x] [$die yMin] [$die xMax] [$die yMax]]
place_side [engine_ports bst_valid bst_ready bst_data] [$die xMax] $east_corridor $side_layers

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------
# Slots are the free tracks of the south layers under the south row, where
# a pin's wire climbs to the spine: over a slice only the layers that may
# cross it. The clock takes the M7 slot nearest the die centre, the update,
# reset and test groups fill the slots westward from it and the APB group
# eastward, each slot at least two tracks from the last of its layer.
set south_corridor_y1 [dbu $spine_y0]
set slice_spans {}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMin] < $south_corridor_y1} {
    lappend slice_spans [list [$box xMin] [$box xMax]]
  }
}

set slots {}
foreach layer_name $south_layers {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing] + [$layer getPitch]}]
  set crosses [expr {$layer_name in $over_slice_layers}]
  set tracks [free_tracks $supply_boxes $layer_name [expr {[$die xMin] + [dbu 1.0]}] \
    [expr {[$die xMax] - [dbu 1.0]}] [list [$die xMin] [$die yMin] [$die xMax] $south_corridor_y1]]
  foreach x $tracks {
    set over 0
    foreach span $slice_spans {
      lassign $span x0 x1
      if {$x + $keep > $x0 && $x - $keep < $x1} {
        set over 1
        break
      }
    }
    if {$over && !$crosses} continue
    lappend slots [list $x $layer_name [expr {$pin_tracks * [$layer getPitch]}]]
  }
}
set slots [lsort -integer -index 0 $slots]

set clock_target [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_slot ""
foreach slot $slots {
  lassign $slot x layer
  if {$layer ne "M7"} continue
  if {$clock_slot eq "" || abs($x - $clock_target) < abs([lindex $clock_slot 0] - $clock_target)} {
    set clock_slot $slot
  }
}
lassign $clock_slot clock_x clock_layer
put_pin clk $clock_layer $clock_x [$die yMin]

# Fills slots away from the clock pin, westward (-1) or eastward (+1). No
# pin comes within half a micron of the clock pin, whose climb will take
# wider spacing.
proc fill_south {ports direction} {
  set keep_clear [dbu 0.5]
  set edge_y [[[block] getDieArea] yMin]
  set ordered $::slots
  if {$direction < 0} {
    set ordered [lreverse $::slots]
  }
  set last [dict create]
  set placed 0
  foreach slot $ordered {
    if {$placed == [llength $ports]} break
    lassign $slot x layer gap
    if {$direction * ($x - $::clock_x) < $keep_clear} continue
    if {[dict exists $last $layer] && abs($x - [dict get $last $layer]) < $gap} continue
    put_pin [lindex $ports $placed] $layer $x $edge_y
    dict set last $layer $x
    incr placed
  }
  if {$placed < [llength $ports]} {
    error "pins: [expr {[llength $ports] - $placed}] south ports found no slot"
  }
}

# Chains 0 to 7 leave the top by the last slice of the scan order. Their
# outputs stand on the M7 slots below that slice's scan_out pins, so that
# each reaches its pin by one straight wire over the slice, where a way
# round by the middle channel took twice the length and missed timing.
set exit_slice [[block] findInst [lindex $scan_slice_order end]]
set exit_ports {}
set exit_taken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port "scan_out\[$chain\]"
  set target [[[$exit_slice findITerm $port] getBBox] xCenter]
  set best ""
  foreach slot $slots {
    lassign $slot x layer gap
    if {$layer ne "M7"} continue
    set clear 1
    foreach taken $exit_taken {
      if {abs($taken - $x) < $gap} {
        set clear 0
      }
    }
    if {!$clear} continue
    if {$best eq "" || abs($x - $target) < abs([lindex $best 0] - $target)} {
      set best $slot
    }
  }
  if {$best eq ""} {
    error "pins: no M7 slot below [$exit_slice getName] for $port"
  }
  put_pin $port M7 [lindex $best 0] [$die yMin]
  lappend exit_taken [lindex $best 0]
  lappend exit_ports $port
}

set west_group {}
foreach port [concat [ports_matching {scan_en scan_in* scan_out* rst_n}] \
                     [ports_matching {upd_valid upd_ready upd_data*}]] {
  if {$port ni $exit_ports} {
    lappend west_group $port
  }
}
set east_group [concat \
  [ports_matching {pclk presetn}] \
  [ports_matching {psel penable pwrite paddr* pwdata* prdata* pready pslverr}]]
fill_south $west_group -1
fill_south $east_group 1

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------
set missing {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $pin_positions [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
}
puts "pins: [dict size $pin_positions] ports placed"
