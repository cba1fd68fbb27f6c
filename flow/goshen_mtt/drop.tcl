# ===========================================================================
# drop.tcl : top supply drop fed at the bumps
# ===========================================================================

# Static drop of each supply of the placed top, fed only at the bump pads
# that the floorplan wrote, with each slice drawing the planned power at
# its M5 pins. Cell power is the typical corner's at a toggle rate of 0.1
# on every input: an estimate ahead of the workload's activity, which
# sign-off takes. Run it from the repository in the placer.
set level goshen_mtt
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set stage 3_place
if {[info exists ::env(FROM_STAGE)]} {
  set stage $::env(FROM_STAGE)
}
set slice_watts 0.05
if {[info exists ::env(SLICE_WATTS)]} {
  set slice_watts $::env(SLICE_WATTS)
}

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/goshen_mtt/setup.tcl

# ---------------------------------------------------------------------------
# Design at the typical corner
# ---------------------------------------------------------------------------
read_db $build_dir/$stage.odb
foreach lib [kit_libs TT] {
  read_liberty $lib
}
foreach lib [dict get $extra_libs ss] {
  read_liberty $lib
}
read_sdc [dict get $sdc_files func]
set_wire_parasitics
dict for {layer resistance} $mesh_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -placement
set_power_activity -input -activity 0.1

# ---------------------------------------------------------------------------
# Loads and sources
# ---------------------------------------------------------------------------
foreach inst [find_instances $slice_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set file $build_dir/$stage.bump_drop.rpt
tee -file $file [list puts "slices at $slice_watts W each, fed at the bumps of $build_dir/bumps.csv"]
tee -file $file -append { report_power }
foreach net {VDD VSS} {
  tee -file $file -append [list analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.vsrc \
    -voltage_file $build_dir/$stage.$net.bump_voltage.csv]
}
