# ===========================================================================
# floorplan.tcl : slice outline, macro columns, taps, grid and pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Macros by master and name
# ---------------------------------------------------------------------------
# Columns west to east, each listed north to south, with its orientation.
# The west column and the west middle column are mirrored so that their
# pins face east; the two middle columns face each other across the
# compare and select channel.
set columns [list \
  MY [list [find_macro fakeram_256x64 *u_l1_0*] [find_macro fakeram_256x64 *u_l1_1*] \
           [find_macro fakeram_256x128 *u_region*]] \
  MY [list [find_macro fakeram_256x128 *u_run0*] [find_macro fakeram_256x128 *u_run1*]] \
  R0 [list [find_macro fakeram_256x128 *u_run2*] [find_macro fakeram_256x128 *u_run3*]] \
  R0 [list [find_macro fakeram7_64x256 *u_valid0*] [find_macro fakeram7_64x256 *u_valid1*]]]
if {[llength [find_instances fakeram*]] != 9} {
  error "expected nine macros, found [llength [find_instances fakeram*]]"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core holds the cells (flops counted as their scan twins) and the
# macros at the planned utilization. Its height is the tallest column plus
# the pin band, rounded up to the grid on which rows and M4 tracks meet
# (2.16 um), and its width follows from the area on the placement and M5
# track grid (0.432 um). The netlist of 32 contexts holds 3,778 um2 of
# cells, which with 11,539 um2 of macros at 66% asks for 23,208 um2: a
# core 194.4 um high (168 + 25, rounded up) and 119.2 um wide.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set column_height 0.0
set macro_width 0.0
foreach {orient macros} $columns {
  set height 0.0
  set width 0.0
  foreach inst $macros {
    if {$height > 0} {
      set height [expr {$height + $macro_stack_gap}]
    }
    set height [expr {$height + [um [[$inst getMaster] getHeight]]}]
    set width [expr {max($width, [um [[$inst getMaster] getWidth]])}]
  }
  set column_height [expr {max($column_height, $height)}]
  set macro_width [expr {$macro_width + $width}]
}
set core_height [expr {ceil(($column_height + $pin_band) / $row_grid) * $row_grid}]
set core_width [expr {round($core_area / $core_height / $column_grid) * $column_grid}]

# The channels share the width left by the macros. Where the narrowest
# would come under the least width, the core grows taller instead.
set shares $channel_shares
set share_sum [tcl::mathop::+ {*}$shares]
set least_spare [expr {$min_channel * $share_sum / [tcl::mathfunc::min {*}$shares]}]
set least_width [expr {ceil(($macro_width + $least_spare) / $column_grid) * $column_grid}]
if {$core_width < $least_width} {
  set core_width $least_width
  set core_height [expr {max($core_height, round($core_area / $core_width / $row_grid) * $row_grid)}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# A margin below the core keeps the M5 straps clear of the pins, and a
# thin one elsewhere keeps the rails' ends and the cells' implants inside
# the outline.
set core_left   $edge_margin_x
set core_bottom $pin_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {$core_right + $edge_margin_x}]
set die_height  [expr {$core_top + $edge_margin_y}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macro columns
# ---------------------------------------------------------------------------
# Columns stand on the north edge. The west and east columns are flush
# with the core's sides, and the three channels share the rest.
set spare [expr {$core_width - $macro_width}]
set x $core_left
set index 0
set column_boxes {}
foreach {orient macros} $columns {
  set width [um [[[lindex $macros 0] getMaster] getWidth]]
  if {$index == 3} {
    set x [expr {floor(($core_right - $width) / $column_grid) * $column_grid}]
  }
  set top $core_top
  foreach inst $macros {
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    set bottom $y
    set top [expr {$y - $macro_stack_gap}]
  }
  lappend column_boxes [list $x $bottom [expr {$x + $width}] $core_top]
  if {$index < 3} {
    set channel [expr {$spare * [lindex $shares $index] / $share_sum}]
    set x [expr {ceil(($x + $width + $channel) / $column_grid) * $column_grid}]
  }
  incr index
}
foreach inst [find_instances fakeram*] {
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
scan_swap scan_en

# ---------------------------------------------------------------------------
# Placement regions
# ---------------------------------------------------------------------------
# No horizontal wire can cross a macro column, so a net between two
# channels runs down one, through the pin band and up the other. Each stage
# that reads a column's macros is therefore held to the channel that faces
# their pins, from the pin band up, while the global placement runs; the
# regions are closed to other cells and go before repair.
proc channel_region {name boxes patterns} {
  if {![llength $patterns]} return
  set block [block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: region $name holds $members cells"
}

lassign [lindex $column_boxes 0] -> west_bottom west_right
lassign [lindex $column_boxes 1] middle_west_left -> middle_west_right
lassign [lindex $column_boxes 2] middle_east_left -> middle_east_right
lassign [lindex $column_boxes 3] east_left
set low [expr {$west_bottom - $macro_halo}]
set high $core_top
channel_region west_channel \
  [list [list [expr {$west_right + $macro_halo}] $low [expr {$middle_west_left - $macro_halo}] $high]] \
  $west_channel_cells
channel_region middle_channel \
  [list [list [expr {$middle_west_right + $macro_halo}] $low [expr {$middle_east_left - $macro_halo}] $high]] \
  $middle_channel_cells
channel_region east_channel \
  [list [list [expr {$middle_east_right + $macro_halo}] $low [expr {$east_left - $macro_halo}] $high]] \
  $east_channel_cells

# ---------------------------------------------------------------------------
# Column corners
# ---------------------------------------------------------------------------
# Nets that enter a channel at the pin band turn at the columns' corners,
# where the routes crowd most. The placer keeps cells out of a box in the
# pin band below each column's west corner. For the two east columns that
# is the pin side; the two mirrored columns keep theirs at the west corner
# too, because boxes at their pin-side corners left more edges short at
# global route. The boxes are soft, because the row ends' fixed cells
# stand in them.
if {[llength $corner_keepout]} {
  lassign $corner_keepout keep_x keep_y
  foreach box $column_boxes {
    lassign $box left bottom
    set keepout [odb::dbBlockage_create [block] [dbu [expr {$left - $keep_x}]] \
      [dbu [expr {$bottom - $keep_y}]] [dbu [expr {$left + $keep_x}]] [dbu $bottom]]
    $keepout setSoft
  }
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
# Rows keep a halo round each macro. tapcell drops row pieces too short
# to hold a tap.
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# M1 and M2 rails under the rows, M5 straps over the whole core and the
# macros, joined to the macros' M4 supply pins. The straps are the slice's
# supply pins, on which the top drops its via stacks.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# All pins lie on the south edge, the one that faces the spine: requests
# on the west half, bursts on the east half, the update group west of the
# clock, which sits at the centre, and the remaining ports east of it.
proc bus_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[([0-9]+)\]$} $name -> index
        if {![info exists index]} { set index 0 }
        lappend bits [list $index $name]
        unset index
      }
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  }
  return $names
}

# Spread the ports over [from, to] on the pin layer's tracks.
proc place_pin_row {ports from to} {
  set layer [[ord::get_db_tech] findLayer $::pin_layer]
  lassign [[[block] findTrackGrid $layer] getGridPatternX 0] origin lines pitch
  set offset [um $origin]
  set track [um $pitch]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  if {$count > 1 && $step < 2 * $track} {
    error "pins from $from to $to: $count ports closer than two tracks"
  }
  set index 0
  foreach port $ports {
    set x [expr {round(($from + $index * $step - $offset) / $track) * $track + $offset}]
    place_pin -pin_name $port -layer $::pin_layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

set request [bus_ports {req_valid req_ready req_src* req_data*}]
set update  [bus_ports {upd_valid upd_ready upd_data*}]
set other   [bus_ports {rst_n tables_ready evt_* scan_en scan_in* scan_out*}]
set burst   [bus_ports {bst_valid bst_ready bst_dst* bst_data*}]

set centre [expr {$die_width / 2}]
set gap 1.0
set edge 2.0
set update_from [expr {$centre - $gap - ([llength $update] - 1) * $pin_pitch}]
set other_to [expr {$centre + $gap + ([llength $other] - 1) * $pin_pitch}]
place_pin_row $request $edge [expr {$update_from - $gap}]
place_pin_row $update $update_from [expr {$centre - $gap}]
place_pin_row clk $centre $centre
place_pin_row $other [expr {$centre + $gap}] $other_to
place_pin_row $burst [expr {$other_to + $gap}] [expr {$die_width - $edge}]
