# ===========================================================================
# eco.tcl : timing repair on the extracted routed database
# ===========================================================================

# Slew, capacitance, setup and hold are read on the extracted wires and
# repaired in place: fillers out, the repairs, the changed cells
# legalised, the wires of every net whose pins changed or moved destroyed
# and routed again, fillers back. Setup is repaired where it has under
# eco_setup_margin in hand, since sign-off's extraction reads up to 1 ps
# apart.

proc extract_routed {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $file
  read_extracted $file
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets kept from repair before routing (do-not-touch), with their drivers,
# are released where a pin on them misses its slew limit once extracted:
# the router takes a net that timing no longer presses to the lower, more
# resistive layers. At the top, one scan run between slices read 538 ps
# against 320 on 8.2 kohm of M2 and M3 (commit 80e142c).
proc release_slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  set released 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: no pin $name among the slew violators"
    }
    set net [[block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || ![$net isDoNotTouch]} continue
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
    puts "eco: [$net getName] released for repair, $name misses its slew limit"
    incr released
  }
  return $released
}

if {[set violations [route_violations $build_dir/5_route.drc.rpt]]} {
  error "eco: the route left $violations violations, listed in $build_dir/5_route.drc.rpt"
}
extract_routed $build_dir/5_eco_in.spef
puts "eco: extracted setup [worst_slack max] ps, hold [worst_slack min] ps"

# One round: the repairs on the extracted wires, the changed cells
# legalised, the changed nets routed again. A second round follows where
# the first one's own buffers and wires leave setup or hold under its
# margin once extracted again.
set violations [route_violations $build_dir/5_route.drc.rpt]
for {set round 1} {$round <= 2} {incr round} {
  set before [net_pins]
  remove_fillers

  # A level whose clock script defines routed_clock_balance rebalances its
  # clock tree in the first round, on the extracted wires, ahead of the
  # repairs.
  if {$round == 1 && [llength [info procs routed_clock_balance]]} {
    routed_clock_balance
    puts "eco: setup [worst_slack max] ps after the clock balance"
  }

  # Slew and capacitance, with the held ports' cases lifted: the held trees
  # read their slews well over the placement's estimate once routed (505 ps
  # at 320 at one build), and sign-off times them all the same.
  foreach port $held_ports {
    unset_case_analysis [get_ports $port]
  }
  release_slew_violators
  repair_design -slew_margin 5 -cap_margin 5
  foreach port $held_ports {
    set_case_analysis 0 [get_ports $port]
  }

  # Setup is read after the slew repair, whose buffers lengthen paths.
  set setup_slack [worst_slack max]
  puts "eco: round $round, setup $setup_slack ps after the slew repair"
  if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  }

  # Hold repair pads every endpoint that meets hold narrowly, so it runs
  # only where hold has less than eco_hold_margin in hand.
  if {[worst_slack min] < $eco_hold_margin} {
    set before_hold [lmap inst [[block] getInsts] { $inst getName }]
    repair_timing -hold -hold_margin $eco_hold_margin
    write_hold_cells $before_hold $build_dir/5_eco.hold_cells
  }
  detailed_placement
  check_placement -verbose
  global_connect

  set after [net_pins]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[[block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco: round $round, $changed nets changed"

  filler_placement $fill_cells
  global_connect
  if {!$changed} break
  set_routing_layers -signal $signal_layers
  if {[llength $clock_route_layers]} {
    set_routing_layers -clock $clock_route_layers
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $build_dir/5_eco.drc.rpt -verbose 1 {*}$route_options
  set violations [route_violations $build_dir/5_eco.drc.rpt]
  if {$violations} break

  extract_routed $build_dir/5_eco_round.spef
  set setup_slack [worst_slack max]
  set hold_slack [worst_slack min]
  puts "eco: round $round, extracted setup $setup_slack ps, hold $hold_slack ps"
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin} break
}

puts "eco: $violations violations left by detailed routing"
set handle [open $build_dir/5_eco.violations w]
puts $handle $violations
close $handle
