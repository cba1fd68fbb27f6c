# ===========================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ===========================================================================

set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
set rtl_list $::env(RTL_LIST)
set sdc      $::env(SDC)
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set boxes    [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set box_libs [expr {[info exists ::env(BOX_LIBS)] ? $::env(BOX_LIBS) : ""}]

source flow/lib/kit.tcl
set_thread_count $threads

# Libraries
# The first file sets the time unit (ps), so the macros' views come last.
read_liberty -dont_use $kit_dont_use [kit_libs SS]
foreach lib $box_libs {
  read_liberty $lib
}
read_lef $kit_tech_lef
read_lef $kit_cell_lefs
read_lef $kit_macro_lefs
flow_source $kit_dir/setRC.tcl
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# File list
# One word a line or more; // and # start comments, +incdir+ and -I name
# include folders and -f (-F) a nested list whose paths count from the
# repository (from its own folder). Other paths count from the repository,
# else from the list.
proc read_file_list {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set list_dir [file dirname $path]
  set nested ""
  foreach line [split $text "\n"] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
      if {$nested ne ""} {
        read_file_list [expr {$nested eq "-f" ? $word : "$list_dir/$word"}]
        set nested ""
      } elseif {$word in {-f -F}} {
        set nested $word
      } elseif {[regexp {^\+incdir\+(.*)$} $word -> dirs]} {
        foreach dir [split [string trimright $dirs +] +] { lappend ::includes $dir }
      } elseif {[regexp {^-I(.+)$} $word -> dir]} {
        lappend ::includes $dir
      } elseif {[file exists $word]} {
        lappend ::sources $word
      } elseif {[file exists $list_dir/$word]} {
        lappend ::sources $list_dir/$word
      } else {
        error "$path: no file $word"
      }
    }
  }
}
set sources {}
set includes {}
read_file_list $rtl_list

# Registers
# Registers stay as written, with their polarity, so that the layout, the
# scan swap and the equivalence check find each one by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# Logic is optimised flat, and each cell then takes the path of its module,
# by which the layout groups cells into regions.
set_keep_hierarchy -all -across
set options [list -top $level]
foreach dir $includes { lappend options -include $dir }
foreach box $boxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high

# Results
write_netlist -flat -paths $out_dir/1_synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -format end > $out_dir/synth_ends.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_results
