# ===========================================================================
# tap_late.tcl : top layout with one slice clocked late
# ===========================================================================

# Four buffers go between u_slice5's tap buffer and its clock pin, which
# the tap report must find.
source flow/lib/kit.tcl
source flow/lib/common.tcl
read_db $::env(BUILD_DIR)/$::env(FROM_STAGE).odb

set pin [[[block] findInst u_slice5] findITerm clk]
set net [$pin getNet]
lassign [$pin getAvgXY] -> x y
$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set stage 0} {$stage < 4} {incr stage} {
  set buffer [odb::dbInst_create [block] $master tap_late_buffer$stage]
  set next [odb::dbNet_create [block] tap_late_net$stage]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $next
}
$pin connect $net
file mkdir $::env(CASE_DIR)
write_db $::env(CASE_DIR)/$::env(FROM_STAGE).odb
