# ===========================================================================
# mtt_slice.toml : sign-off configuration of the slice partition
# ===========================================================================

include = "signoff/mtt_slice.limits.toml"
design  = "designs/mtt_slice.json"

[files]
synth = "build/mtt_slice/1_synth.v"
def   = "build/mtt_slice/6_final.def"
gds   = "build/mtt_slice/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtt_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtt_slice.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the slice, from the mean clock arrival
# ---------------------------------------------------------------------------

# Inputs come from top flops beside or across the spine, so the top's side
# takes 600 ps of the cycle and the slice's side the rest.
[[timing.port]]
name     = ["rst_n", "req_valid", "req_data", "req_src", "upd_valid", "upd_data", "bst_ready"]
modes    = ["func"]
input_ns = [0.0, 0.60]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# Outputs feed lanes up to 600 um long, so the slice's side is kept short.
[[timing.port]]
name      = ["req_ready", "upd_ready", "bst_valid", "bst_data", "bst_dst", "tables_ready", "evt_*"]
modes     = ["func"]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan ports in the functional mode, where scan_en holds them off the flops'
# data path; timed as the other ports so that no path is left open.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.60]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.20]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Shift mode, clk at 10 ns: the functional budgets stand, and the scan
# chain ends get 3 ns each side for the hops between slices and the top.
[[timing.port]]
name     = ["rst_n", "req_valid", "req_data", "req_src", "upd_valid", "upd_data", "bst_ready"]
modes    = ["shift"]
input_ns = [0.0, 0.60]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = ["req_ready", "upd_ready", "bst_valid", "bst_data", "bst_dst", "tables_ready", "evt_*"]
modes     = ["shift"]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name     = ["scan_in"]
modes    = ["shift"]
input_ns = [0.0, 3.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Clock pin, driven as the other ports
[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained in the layout, after synthesis"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The macros' Liberty already gives 2.99 mW each through the clock pin
# (1.345 pJ a transition at 1.11 GHz); these add up to the specification's
# 3 mW for the 256x128 and 64x256 macros. The 256x64 macro is already above
# its 2 mW.
[power]
mode     = "func"
macro_mw = { fakeram_256x128 = 0.02, fakeram7_64x256 = 0.02 }

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "a lockup latch ends each of the slice's eight scan chains, added with the chains, so that a hop to the next slice has half a period of hold margin"

[[allow]]
what   = "constant_output"
names  = ["bst_data[95]", "bst_data[96]", "bst_data[97]", "bst_data[98]", "bst_data[99]", "bst_data[100]", "bst_data[101]", "bst_data[102]", "bst_data[103]", "bst_data[104]", "bst_data[105]", "bst_data[106]", "bst_data[107]", "bst_data[108]", "bst_data[109]", "bst_data[110]", "bst_data[111]"]
reason = "burst bits 111 to 95 are reserved and zero by the specification"
