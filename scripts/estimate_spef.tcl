# ===========================================================================
# estimate_spef.tcl : estimated parasitics of a placed level
# ===========================================================================

# Written where a level has no extracted parasitics yet, from the placement
# of its latest stage and the kit's wire figures.
source flow/lib/kit.tcl

set stage_db    $::env(STAGE_DB)
set spef        $::env(SPEF)

read_db $stage_db
foreach lib [kit_libs SS] {
  read_liberty $lib
}
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
  if {$lib ne ""} { read_liberty $lib }
}

source $kit_dir/setRC.tcl

file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef.new
file rename -force $spef.new $spef
puts "estimate_spef: [file tail $stage_db] to $spef"
