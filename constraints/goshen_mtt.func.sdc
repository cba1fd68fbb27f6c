# ===========================================================================
# goshen_mtt.func.sdc : top constraints, functional mode (ps, fF)
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 900   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Sign-off counts each hardened slice among the macros that have only a
# typical view, so the slices take 10% as the SRAMs inside them do.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */mtt_slice]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */mtt_slice]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode holds scan_en low, so every scan mux selects its data pin
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ---------------------------------------------------------------------------
# clk: request ports, west edge
# ---------------------------------------------------------------------------
set request_in  [get_ports {req_valid[*] req_data[*]}]
set request_out [get_ports {req_ready[*]}]
set_input_delay  {*}$core -max 405 $request_in
set_input_delay  {*}$core -min 0   $request_in
set_output_delay {*}$core -max 405 $request_out
set_output_delay {*}$core -min 0   $request_out

# ---------------------------------------------------------------------------
# clk: burst ports, east edge
# ---------------------------------------------------------------------------
set burst_in  [get_ports {bst_ready[*]}]
set burst_out [get_ports {bst_valid[*] bst_data[*]}]
set_input_delay  {*}$core -max 405 $burst_in
set_input_delay  {*}$core -min 0   $burst_in
set_output_delay {*}$core -max 405 $burst_out
set_output_delay {*}$core -min 0   $burst_out

# ---------------------------------------------------------------------------
# clk: update port, south edge
# ---------------------------------------------------------------------------
set update_in  [get_ports {upd_valid upd_data[*]}]
set update_out [get_ports {upd_ready}]
set_input_delay  {*}$core -max 450 $update_in
set_input_delay  {*}$core -min 0   $update_in
set_output_delay {*}$core -max 450 $update_out
set_output_delay {*}$core -min 0   $update_out

# ---------------------------------------------------------------------------
# clk: scan chains 0 to 7, south edge
# ---------------------------------------------------------------------------
# The chains carry no data in this mode but keep a budget, so that every
# port stays timed. Each chain ends in a latch of u_slice4 that opens on
# the falling edge, some 400 um of wire from the pins, and no tester
# strobes scan_out in this mode, so its budget takes only 20 ps.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 450 $scan_core_in
set_input_delay  {*}$core -min 0   $scan_core_in
set_output_delay {*}$core -max 20  $scan_core_out
set_output_delay {*}$core -min 0   $scan_core_out

# Between slices, and from the top's own segments into the first slice,
# each chain enters a slice at scan_in, which reaches only the scan data pin
# of that slice's first scan flop. scan_en is held low in this mode, so the
# flop takes its functional data and ignores scan_in: the equivalence proof
# of the routed slice netlist against the RTL, which leaves scan_in unread,
# holds scan_en low and finds every register and output equal, so no slice
# register or output depends on scan_in in this mode. The slices' timing
# views cannot carry that case, so their scan_in setup checks are false
# here. The shift mode times these hops in full, and hold stays timed in
# both modes, so that the flow repairs the hops' hold.
set_false_path -setup -to [get_pins {u_slice*/scan_in[*]}]

# ---------------------------------------------------------------------------
# pclk: APB slave and scan chain 8, south edge
# ---------------------------------------------------------------------------
set apb_in  [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[8]}]
set apb_out [get_ports {prdata[*] pready pslverr scan_out[8]}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# rst_n and presetn clear their synchronisers at once and are released
# through them, so no clock edge samples either port. In place of a budget,
# the wire to every synchroniser is bounded to one core period.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Release is resynchronised in each domain, so the ports need no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------
# Handshake data is held until the synchronised request samples it, two
# destination edges later. One core period bounds each crossing wire, which
# keeps it well inside the fastest of those edges.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]

# The same bound for the acknowledge and read data towards the core.
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The two clocks are asynchronous, so a hold check between them has no
# defined edge pair; the synchronisers give the margin instead.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# As above, from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
