// ===========================================================================
// mtt_slice.f : slice RTL file list in compile order
// ===========================================================================
rtl/mtt_pkg.sv
rtl/mtt_slice_pkg.sv
rtl/mtt_clock_gate.sv
rtl/mtt_sram_256x128.sv
rtl/mtt_sram_256x64.sv
rtl/mtt_sram_64x256.sv
rtl/mtt_slice_clear.sv
rtl/mtt_slice_update.sv
rtl/mtt_slice_issue.sv
rtl/mtt_slice_context.sv
rtl/mtt_slice_region.sv
rtl/mtt_slice_level1.sv
rtl/mtt_slice_run.sv
rtl/mtt_slice_address.sv
rtl/mtt_slice_validity.sv
rtl/mtt_slice_splitter.sv
rtl/mtt_slice_queue.sv
rtl/mtt_slice_events.sv
rtl/mtt_slice.sv
