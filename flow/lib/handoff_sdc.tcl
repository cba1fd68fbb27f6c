# ===========================================================================
# handoff_sdc.tcl : hand-off SDC of one mode, clock reference resolved
# ===========================================================================

set mode $::env(MODE)
set sdc_in [dict get $sdc_files $mode]
set sdc_out $build_dir/handoff.$mode.sdc

# ---------------------------------------------------------------------------
# Routed level with its extracted wires
# ---------------------------------------------------------------------------
# As in the final stage: both corners, the SDC read again once the wires
# are in, so that the register chosen here is the one the flow timed with.
set clock_tree_built 1
read_db $build_dir/6_final.odb
read_repair_views
read_constraints $mode
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_constraints $mode
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# ---------------------------------------------------------------------------
# Resolved copy
# ---------------------------------------------------------------------------
# The constraints count port budgets from the register nearest the mean
# clock arrival, which only a session with the built tree can find. The
# copy names that register's clock pin instead, so it reads alone and
# means the same whether the clocks are propagated before or after it.
set handle [open $sdc_in]
set lines [split [read $handle] "\n"]
close $handle

set resolved {}
set written {}
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  if {[regexp {^\s*#\s*Budgets count from the mean clock arrival} $line]} {
    lappend written "# Budgets count from the clock pin of the register nearest the mean clock"
    lappend written "# arrival at SS and FF in the routed layout."
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set reference [at_mean_arrival $clock]
    if {[lsearch -exact $reference -reference_pin] < 0} {
      error "handoff_sdc: no register found for the budgets of $clock in mode $mode"
    }
    set pin [get_full_name [lindex $reference end]]
    lappend written "set $name \[list -clock $clock -reference_pin \[get_pins [list $pin]\]\]"
    lappend resolved $clock $pin
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    error "handoff_sdc: line not resolved: $line"
  }
  lappend written $line
}
if {![llength $resolved]} {
  error "handoff_sdc: $sdc_in names no budget reference"
}

set banner [lsearch -regexp $written {^# =+$}]
set header [list \
  "# Written by flow/lib/handoff_sdc.tcl from $sdc_in on the routed layout." \
  "# Do not edit; make handoff writes it again."]
set handle [open $sdc_out w]
puts $handle [string trimright [join [linsert $written [expr {$banner >= 0 ? $banner + 3 : 0}] {*}$header] "\n"]]
close $handle

# The register chosen and the mean arrival it stands for, at each corner
foreach {clock pin} $resolved {
  set means {}
  foreach corner {slow fast} {
    lappend means $corner [format %.1f [mean_clock_arrival $clock $corner]]
  }
  puts "handoff_sdc: $mode budgets of $clock count from $pin (mean arrival $means ps)"
}
