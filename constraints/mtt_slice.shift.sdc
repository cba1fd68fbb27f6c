# ===========================================================================
# mtt_slice.shift.sdc : slice constraints, scan shift mode (ps, fF)
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have only a typical view, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode holds scan_en high, so every scan mux selects its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional ports keep their functional budgets, which a 10 ns period
# meets with ease.
set slice_inputs [get_ports {rst_n req_valid req_data[*] req_src[*] upd_valid upd_data[*] bst_ready}]
set_input_delay {*}$outside -max 600 $slice_inputs
set_input_delay {*}$outside -min 0   $slice_inputs

set slice_outputs [get_ports {req_ready upd_ready bst_valid bst_data[*] bst_dst[*] tables_ready evt_*}]
set_output_delay {*}$outside -max 650 $slice_outputs
set_output_delay {*}$outside -min 0   $slice_outputs

# Scan chains
# A hop between neighbouring slices or to the tester takes well under
# 3 ns, so each side of the pin gets 3 ns and the slice keeps 7 ns.
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
