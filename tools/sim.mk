# ===========================================================================
# sim.mk : four-state reset and handshake checks in the simulator
# ===========================================================================

# Included anywhere, this file leaves the default goal as it was.
XCHECK_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow

XCHECK_DIR     = build/xcheck
XCHECK_THREADS ?= 4
XCHECK_SECONDS ?= 600

# The kit's clock-gate model is read in place, with its timing checks off.
XCHECK_KIT    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_MACROS = tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv
XCHECK_SIM    = poppy sim --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
                --seed 1 --timescale 1ns/1ps -nospecify -v $(XCHECK_KIT) $(XCHECK_MACROS)

XCHECK_TOP   = -f rtl/goshen_mtt.f tb/xcheck_tb.sv --top xcheck_tb
XCHECK_SLICE = -f rtl/mtt_slice.f tb/xcheck_slice_tb.sv --top xcheck_slice_tb

# ---------------------------------------------------------------------------
# One bench
# ---------------------------------------------------------------------------
# Arguments: source root, bench options, log. The log path is taken from
# this folder. The simulator exits 1 on a failed check, and any other
# non-zero code means the run did not finish.
define xcheck_bench
	mkdir -p $(dir $(3)); \
	start=$$(date +%s); \
	( cd $(1) && timeout $(XCHECK_SECONDS) $(XCHECK_SIM) $(2) ) > $(3) 2>&1; \
	status=$$?; \
	grep '^xcheck:\|^XCHECK' $(3); \
	echo "$(notdir $(3)): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# A pass needs exit 0 and its own line.
define xcheck_pass
	@$(call xcheck_bench,$(1),$(2),$(3)); \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(3) || grep -q '^XCHECK FAIL' $(3); then \
	  tail -20 $(3); echo "four-state check failed, see $(3)"; exit 1; fi
endef

# An expected failure needs exit 1 and the named output in the message.
define xcheck_fail
	@$(call xcheck_bench,$(1),$(2),$(3)); \
	if [ $$status -ne 1 ] || ! grep -q '^XCHECK FAIL $(4) = x' $(3); then \
	  tail -20 $(3); echo "check did not report $(4) unknown, see $(3)"; exit 1; fi
endef

.PHONY: xcheck xcheck-top xcheck-slice xcheck-fails

# ---------------------------------------------------------------------------
# Reset check of both levels
# ---------------------------------------------------------------------------
xcheck: xcheck-top xcheck-slice

xcheck-top:
	$(call xcheck_pass,.,$(XCHECK_TOP),$(XCHECK_DIR)/xcheck_top.log)

xcheck-slice:
	$(call xcheck_pass,.,$(XCHECK_SLICE),$(XCHECK_DIR)/xcheck_slice.log)

# ---------------------------------------------------------------------------
# Failing case
# ---------------------------------------------------------------------------
# The patch takes the reset value off the slice's tables_ready in a scratch
# copy. Both benches must then stop on it, the top through its slice ports.
XCHECK_CASE = tests/cases/xcheck_no_reset.patch
XCHECK_BAD  = $(XCHECK_DIR)/no_reset

xcheck-fails:
	@rm -rf $(XCHECK_BAD)
	@mkdir -p $(XCHECK_BAD)
	@cp -R rtl tb $(XCHECK_BAD)/
	@patch -s -p1 -d $(XCHECK_BAD) < $(XCHECK_CASE)
	$(call xcheck_fail,$(XCHECK_BAD),$(XCHECK_TOP),$(XCHECK_BAD)/xcheck_top.log,slice tables_ready)
	$(call xcheck_fail,$(XCHECK_BAD),$(XCHECK_SLICE),$(XCHECK_BAD)/xcheck_slice.log,tables_ready)
	@echo "both benches failed on the unreset tables_ready, as they must"

# ---------------------------------------------------------------------------
# Register handshake against short core resets
# ---------------------------------------------------------------------------
# The APB end and the core end of the handshake with the reset control, on
# their own. A replay is visible only between the two, not at the top.
HANDSHAKE_DIR     ?= build/handshake
HANDSHAKE_SECONDS ?= 300
HANDSHAKE_RTL      = mtt_pkg mtt_sync mtt_reset_sync mtt_reset_state mtt_event_counter mtt_upd_track \
                     mtt_core_regs mtt_apb mtt_reset_ctrl
HANDSHAKE_BENCH    = $(addprefix rtl/,$(addsuffix .sv,$(HANDSHAKE_RTL))) tb/handshake_tb.sv --top handshake_tb
HANDSHAKE_SIM      = poppy sim --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
                     --seed 1 --timescale 1ns/1ps

# Arguments: source root, log
define handshake_bench
	mkdir -p $(dir $(2)); \
	start=$$(date +%s); \
	( cd $(1) && timeout $(HANDSHAKE_SECONDS) $(HANDSHAKE_SIM) $(HANDSHAKE_BENCH) ) > $(2) 2>&1; \
	status=$$?; \
	grep '^handshake:\|^HANDSHAKE' $(2); \
	echo "$(notdir $(2)): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# The patch puts back the handshake end before the fix, in which either
# reset clears the request synchroniser. The bench must stop on it with
# replays after both short core resets and short APB resets.
HANDSHAKE_CASE = tests/cases/handshake_replay.patch
HANDSHAKE_BAD  = $(HANDSHAKE_DIR)/replay

.PHONY: handshake handshake-fails

handshake:
	@$(call handshake_bench,.,$(HANDSHAKE_DIR)/handshake.log); \
	if [ $$status -ne 0 ] || ! grep -q '^HANDSHAKE PASS' $(HANDSHAKE_DIR)/handshake.log \
	  || grep -q '^HANDSHAKE FAIL' $(HANDSHAKE_DIR)/handshake.log; then \
	  tail -20 $(HANDSHAKE_DIR)/handshake.log; echo "handshake check failed, see $(HANDSHAKE_DIR)/handshake.log"; exit 1; fi

handshake-fails:
	@rm -rf $(HANDSHAKE_BAD)
	@mkdir -p $(HANDSHAKE_BAD)
	@cp -R rtl tb $(HANDSHAKE_BAD)/
	@patch -s -p1 -d $(HANDSHAKE_BAD) < $(HANDSHAKE_CASE)
	@$(call handshake_bench,$(HANDSHAKE_BAD),$(HANDSHAKE_BAD)/handshake.log); \
	if [ $$status -ne 1 ] || ! grep -q '^HANDSHAKE FAIL: [1-9][0-9]* replays, [1-9][0-9]* in [0-9]* core reset trials, [1-9][0-9]* in [0-9]* short APB reset trials' \
	  $(HANDSHAKE_BAD)/handshake.log; then \
	  tail -20 $(HANDSHAKE_BAD)/handshake.log; echo "bench did not report replays after both resets, see $(HANDSHAKE_BAD)/handshake.log"; exit 1; fi
	@echo "the bench failed on the earlier handshake end, as it must"

.DEFAULT_GOAL := $(XCHECK_GOAL)
