// ===========================================================================
// goshen_mtt.f : top RTL file list in compile order
// ===========================================================================
// The slice list begins with mtt_pkg
-f rtl/mtt_slice.f
rtl/mtt_sync.sv
rtl/mtt_reset_sync.sv
rtl/mtt_reset_state.sv
rtl/mtt_port_flop.sv
rtl/mtt_key_hash.sv
rtl/mtt_round_robin.sv
rtl/mtt_req_skid.sv
rtl/mtt_req_arbiter.sv
rtl/mtt_landing_fifo.sv
rtl/mtt_bst_arbiter.sv
rtl/mtt_bst_skid.sv
rtl/mtt_upd_dist.sv
rtl/mtt_event_counter.sv
rtl/mtt_upd_track.sv
rtl/mtt_core_regs.sv
rtl/mtt_apb.sv
rtl/mtt_reset_ctrl.sv
rtl/goshen_mtt.sv
