# ===========================================================================
# goshen_mtt.toml : sign-off configuration of the top level
# ===========================================================================

include  = "signoff/goshen_mtt.limits.toml"
design   = "designs/goshen_mtt.json"
patience = 4

[files]
synth = "build/goshen_mtt/1_synth.v"
def   = "build/goshen_mtt/6_final.def"
gds   = "build/goshen_mtt/6_final.gds"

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
# Hardened slice
# ---------------------------------------------------------------------------

[[macro]]
name = "mtt_slice"
lef  = "build/mtt_slice/mtt_slice.lef"
gds  = "build/mtt_slice/6_final.gds"
lib  = { slow = "build/mtt_slice/mtt_slice_ss.lib", fast = "build/mtt_slice/mtt_slice_ff.lib", typical = "build/mtt_slice/mtt_slice_tt.lib" }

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
