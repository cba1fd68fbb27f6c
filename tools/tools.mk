# ===========================================================================
# tools.mk : tool commands and flags of the flow
# ===========================================================================

THREADS ?= 8

# Synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Placement, routing and block views
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Settings of the router's own, sourced by every layout stage
export PNR_HOOK = tools/pnr_settings.tcl

# Hashed into every stage, so that a change of tool or flag redoes it
TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT) $(PNR_HOOK)
