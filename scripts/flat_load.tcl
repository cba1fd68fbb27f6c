# ===========================================================================
# flat_load.tcl : both levels linked flat with their parasitics
# ===========================================================================

source flow/lib/kit.tcl

set corner  $::env(CORNER)
set mode    $::env(MODE)
set out_dir $::env(OUT_DIR)
set slices  {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries, one corner a session
# ---------------------------------------------------------------------------
foreach lib [kit_libs [string toupper $corner]] {
  read_liberty $lib
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# The slice netlist is read first, so that every slice of the top links to
# its cells and not to a timing view.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design goshen_mtt

foreach slice $slices {
  set inst [get_cells -quiet $slice]
  if {$inst eq ""} {
    error "flat: the top netlist has no $slice"
  }
  if {[get_property $inst ref_name] ne "mtt_slice"} {
    error "flat: $slice is a [get_property $inst ref_name], not an mtt_slice"
  }
  if {[llength [get_cells -quiet $slice/*]] < 1000} {
    error "flat: $slice holds [llength [get_cells -quiet $slice/*]] cells, so it was not linked to its netlist"
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The top's constraints, less the derate that stands for the slices as
# macros with one view: here their cells are timed at the corner, and only
# the memories inside them take the 10% of a single view.
set ::clock_tree_built $::env(TREE)
set sdc_in [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/goshen_mtt.$mode.sdc"}]
set sdc_out $out_dir/goshen_mtt.$mode.flat.sdc
set handle [open $sdc_in]
set text [read $handle]
close $handle
set dropped 0
set handle [open $sdc_out w]
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_timing_derate\s.*\*/mtt_slice\]} $line]} {
    incr dropped
    continue
  }
  puts $handle $line
}
puts $handle "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells */fakeram*\]"
puts $handle "set_timing_derate -late  1.10 -cell_delay \[get_lib_cells */fakeram*\]"
close $handle
if {$dropped != 2} {
  error "flat: expected the two slice derates in $sdc_in, found $dropped"
}
read_sdc $sdc_out
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "flat: [llength [get_cells -hierarchical *]] instances, mode $mode, corner $corner, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
