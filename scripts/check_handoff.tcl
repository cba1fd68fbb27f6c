# ===========================================================================
# check_handoff.tcl : top slack timed from the hand-off views
# ===========================================================================

source flow/lib/kit.tcl

set handoff $::env(HANDOFF_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [list $handoff/lef/mtt_slice.lef]] {
  read_lef $lef
}

# SS and FF in one session, as in the flow's final stage: the SDC takes the
# register for its port budgets over every corner loaded, and a session
# of FF alone reads hold over 6 ps lower.
define_corners slow fast
foreach {corner view} {slow ss fast ff} {
  foreach lib [kit_libs [string toupper $view]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $handoff/lib/mtt_slice_$view.lib
}

read_verilog $handoff/netlist/goshen_mtt.v
link_design goshen_mtt

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
# The usual order of a fresh session, with nothing set beforehand: the
# hand-off SDC names the register whose clock pin its budgets count from,
# so it must mean the same before the clocks are propagated.
read_sdc $handoff/sdc/goshen_mtt.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/spef/goshen_mtt.spef
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "check_handoff: no parasitic annotation count in\n$annotation"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set setup [worst_slack -max -scene slow]
set hold  [worst_slack -min -scene fast]

set paths_file $out_dir/paths.rpt
file delete -force $paths_file
tee -file $paths_file -append -quiet { report_checks -path_delay max -scenes slow -digits 1 }
tee -file $paths_file -append -quiet { report_checks -path_delay min -scenes fast -digits 1 }

set handle [open $out_dir/slack.txt w]
puts $handle [format "setup_ss     %.2f" $setup]
puts $handle [format "hold_ff      %.2f" $hold]
puts $handle [format "unannotated  %d" $unannotated]
close $handle
puts [format "check_handoff: setup %.2f ps at SS, hold %.2f ps at FF" $setup $hold]
