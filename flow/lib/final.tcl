# ===========================================================================
# final.tcl : extraction, final reports and the routed database
# ===========================================================================

set handle [open $build_dir/5_eco.violations]
set violations [string trim [read $handle]]
close $handle
if {$violations != 0} {
  error "final: the routed database has $violations violations, listed in $build_dir/5_eco.drc.rpt or 5_route.drc.rpt"
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The kit's extraction rules have one model, which serves both corners.
# The SPEF is read back for each corner by name: read once, the fast
# corner's hold read a few ps off sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_extracted $build_dir/6_final.spef

# ---------------------------------------------------------------------------
# Database and reports
# ---------------------------------------------------------------------------
save_stage 6_final
report_stage 6_final none
report_clock_tree 6_final.tree
report_held_slew $build_dir/6_final.held_slew.rpt $held_ports
tee -file $build_dir/6_final.rpt -append { report_checks -path_delay min -group_path_count 5 -digits 1 }
