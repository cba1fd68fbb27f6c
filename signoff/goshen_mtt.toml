# ===========================================================================
# goshen_mtt.toml : sign-off configuration of the top level
# ===========================================================================

include  = ["signoff/goshen_mtt.limits.toml", "signoff/goshen_mtt.power.toml"]
design   = "designs/goshen_mtt.json"
patience = 4

# The build folder of both levels; a build made elsewhere is judged with
# -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/goshen_mtt/1_synth.v"
def   = "$build/goshen_mtt/6_final.def"
gds   = "$build/goshen_mtt/6_final.gds"

# ---------------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------------
# The [power] sources are the feed points under the bumps, which the
# floorplan writes; the committed copy must equal the one built.

[[rebuilt]]
committed = "signoff/goshen_mtt.power.toml"
built     = "$build/goshen_mtt/goshen_mtt.power.toml"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/goshen_mtt.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/goshen_mtt.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ---------------------------------------------------------------------------

# Scan chain 8 runs on pclk, with the APB budget
[[timing.port]]
name     = ["scan_in[8]"]
modes    = ["func", "shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = ["scan_out[8]"]
modes     = ["func", "shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan chains 0 to 7 in the functional mode, where scan_en holds them off
# the data path; timed so that no path is left open.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.45]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.02]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Shift mode, clk at 10 ns: the tester takes 4 ns at each end of a chain
[[timing.port]]
name     = ["scan_in"]
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Functional ports in the shift mode keep their functional budgets
[[timing.port]]
name      = ["req_*", "bst_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["upd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Clocks, resets and the scan enable, driven as the other ports
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["bst_data[95]", "bst_data[96]", "bst_data[97]", "bst_data[98]", "bst_data[99]", "bst_data[100]", "bst_data[101]", "bst_data[102]", "bst_data[103]", "bst_data[104]", "bst_data[105]", "bst_data[106]", "bst_data[107]", "bst_data[108]", "bst_data[109]", "bst_data[110]", "bst_data[111]", "bst_data[207]", "bst_data[208]", "bst_data[209]", "bst_data[210]", "bst_data[211]", "bst_data[212]", "bst_data[213]", "bst_data[214]", "bst_data[215]", "bst_data[216]", "bst_data[217]", "bst_data[218]", "bst_data[219]", "bst_data[220]", "bst_data[221]", "bst_data[222]", "bst_data[223]", "bst_data[319]", "bst_data[320]", "bst_data[321]", "bst_data[322]", "bst_data[323]", "bst_data[324]", "bst_data[325]", "bst_data[326]", "bst_data[327]", "bst_data[328]", "bst_data[329]", "bst_data[330]", "bst_data[331]", "bst_data[332]", "bst_data[333]", "bst_data[334]", "bst_data[335]", "bst_data[431]", "bst_data[432]", "bst_data[433]", "bst_data[434]", "bst_data[435]", "bst_data[436]", "bst_data[437]", "bst_data[438]", "bst_data[439]", "bst_data[440]", "bst_data[441]", "bst_data[442]", "bst_data[443]", "bst_data[444]", "bst_data[445]", "bst_data[446]", "bst_data[447]", "bst_data[543]", "bst_data[544]", "bst_data[545]", "bst_data[546]", "bst_data[547]", "bst_data[548]", "bst_data[549]", "bst_data[550]", "bst_data[551]", "bst_data[552]", "bst_data[553]", "bst_data[554]", "bst_data[555]", "bst_data[556]", "bst_data[557]", "bst_data[558]", "bst_data[559]", "bst_data[655]", "bst_data[656]", "bst_data[657]", "bst_data[658]", "bst_data[659]", "bst_data[660]", "bst_data[661]", "bst_data[662]", "bst_data[663]", "bst_data[664]", "bst_data[665]", "bst_data[666]", "bst_data[667]", "bst_data[668]", "bst_data[669]", "bst_data[670]", "bst_data[671]", "bst_data[767]", "bst_data[768]", "bst_data[769]", "bst_data[770]", "bst_data[771]", "bst_data[772]", "bst_data[773]", "bst_data[774]", "bst_data[775]", "bst_data[776]", "bst_data[777]", "bst_data[778]", "bst_data[779]", "bst_data[780]", "bst_data[781]", "bst_data[782]", "bst_data[783]", "bst_data[879]", "bst_data[880]", "bst_data[881]", "bst_data[882]", "bst_data[883]", "bst_data[884]", "bst_data[885]", "bst_data[886]", "bst_data[887]", "bst_data[888]", "bst_data[889]", "bst_data[890]", "bst_data[891]", "bst_data[892]", "bst_data[893]", "bst_data[894]", "bst_data[895]"]
reason = "burst bits 111 to 95 are reserved and zero by the specification, so the lanes do not carry them"

# ---------------------------------------------------------------------------
# Hardened slice
# ---------------------------------------------------------------------------

[[macro]]
name = "mtt_slice"
lef  = "$build/mtt_slice/mtt_slice.lef"
gds  = "$build/mtt_slice/6_final.gds"
lib  = { slow = "$build/mtt_slice/mtt_slice_ss.lib", fast = "$build/mtt_slice/mtt_slice_ff.lib", typical = "$build/mtt_slice/mtt_slice_tt.lib" }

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
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained in the layout, after synthesis; the chains then reach the slices' scan inputs, which the RTL ties low and which no slice reads while scan_en is low"

# Each chain ends in a lockup latch, open while the clock is low, which
# gives the next slice's first flop half a period of hold in shift mode.
[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches at the ends of the top's own scan segments, added with the chains"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.access_request", "u_core_regs.access_ack", "u_reset_ctrl.ports_open"]
reason = "the register handshake's request and acknowledge and the ports-open status each pass a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "rst_n clears its synchronisers at once and is released through one in each domain; in the pclk domain a third chain, cleared at once and two stages long, gives the APB transfer control the core reset's state"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
reason = "presetn clears its synchronisers at once and is released through one in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.access_slice", "u_apb.access_field", "u_apb.access_clear"]
reason = "the access fields are held on the APB side while the request is high, and the core takes them only when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data"]
reason = "the read data is held while the acknowledge is high, and the APB side takes it into prdata only once the synchronised acknowledge is seen"
