# ===========================================================================
# analysis.mk : flat timing, clock, cell share, scan and hand-off checks
# ===========================================================================

# Included anywhere, this file leaves the default goal as it was.
ANALYSIS_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME        ?= /opt/orfs/flow
ANALYSIS_DIR      = build/analysis
ANALYSIS_THREADS ?= 4
ANALYSIS_PNR      = laypnr -threads $(ANALYSIS_THREADS) -no_splash -exit
ANALYSIS_SECONDS ?= 900

# Inputs of each level are found anew on every call: sign-off's extracted
# parasitics first, then the flow's, then the latest placed stage with an
# estimate of its own. Nothing is looked up unless a target here needs it.
analysis_input = $(shell python3 scripts/analysis_inputs.py $(1) $(2) --corner $(3))

SLICE_NETLIST = $(call analysis_input,mtt_slice,netlist,ss)
TOP_NETLIST   = $(call analysis_input,goshen_mtt,netlist,ss)
SLICE_SPEF    = $(call analysis_input,mtt_slice,spef,$(1))
TOP_SPEF      = $(call analysis_input,goshen_mtt,spef,$(1))
CLOCK_TREES   = $(if $(filter 11,$(call analysis_input,mtt_slice,tree,ss)$(call analysis_input,goshen_mtt,tree,ss)),1,0)

.SECONDEXPANSION:
.PHONY: analysis analysis-fails analysis-inputs flat-timing clock-figures cell-shares \
        scan-shift scan-shift-slice scan-shift-top flat-timing-fails clock-figures-fails \
        cell-shares-fails scan-shift-fails slice-positions slice-positions-fails

analysis: flat-timing clock-figures cell-shares scan-shift

analysis-fails: flat-timing-fails clock-figures-fails cell-shares-fails scan-shift-fails

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The layout's files are never prerequisites here, so that no check can
# start a layout stage. Their names, sizes and times stand in a list that
# is rewritten only when one of them changes, and every result depends on
# that list.
$(ANALYSIS_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@for level in mtt_slice goshen_mtt; do for corner in ss ff; do \
	  python3 scripts/analysis_inputs.py $$level summary --corner $$corner || exit 1; \
	  python3 scripts/analysis_inputs.py $$level stamp --corner $$corner || exit 1; \
	done; done > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

analysis-inputs: $(ANALYSIS_DIR)/inputs.txt
	@grep -v ':[0-9]*:[0-9]*' $<

# Estimated parasitics of a level's latest placed stage
$(ANALYSIS_DIR)/%.spef: $(ANALYSIS_DIR)/inputs.txt scripts/estimate_spef.tcl flow/lib/kit.tcl
	@mkdir -p $(@D)
	@test -f build/$*.odb || { echo "no database build/$*.odb"; exit 1; }
	STAGE_DB=build/$*.odb SPEF=$@ $(ANALYSIS_PNR) scripts/estimate_spef.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# One session a mode and corner: setup and hold at SS, hold at FF.
FLAT_DIR  = $(ANALYSIS_DIR)/flat
FLAT_RUNS = func_ss func_ff shift_ss shift_ff
flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# Arguments: script, run (mode_corner), output folder, extra settings
define flat_session
	@mkdir -p $(3)
	@start=$$(date +%s); \
	MODE=$(call flat_mode,$(2)) CORNER=$(call flat_corner,$(2)) OUT_DIR=$(3) TREE=$(CLOCK_TREES) \
	TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	TOP_SPEF=$(call TOP_SPEF,$(call flat_corner,$(2))) SLICE_SPEF=$(call SLICE_SPEF,$(call flat_corner,$(2))) $(4) \
	  timeout $(ANALYSIS_SECONDS) $(ANALYSIS_PNR) $(1) > $(3)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -20 $(3)/$(notdir $(basename $(1))).log; exit 1; }; \
	echo "$(notdir $(basename $(1))) $(2): $$(( $$(date +%s) - start )) s"
endef

# Only parasitics estimated here are made by a rule.
estimated = $(filter $(ANALYSIS_DIR)/%,$(call TOP_SPEF,$(1)) $(call SLICE_SPEF,$(1)))

FLAT_DEPS = $(ANALYSIS_DIR)/inputs.txt $$(call estimated,$$(call flat_corner,$$*)) \
            scripts/flat_load.tcl flow/lib/kit.tcl constraints/goshen_mtt.$$(call flat_mode,$$*).sdc

$(FLAT_DIR)/%/flat_timing.txt: $(FLAT_DEPS) scripts/flat_timing.tcl
	$(call flat_session,scripts/flat_timing.tcl,$*,$(@D))

flat-timing: $(FLAT_RUNS:%=$(FLAT_DIR)/%/flat_timing.txt)
	python3 scripts/check_flat_timing.py $^

# ---------------------------------------------------------------------------
# Slice positions
# ---------------------------------------------------------------------------
# Port slack of each slice copy, and its slice side against the abstract's
# port budgets
POSITIONS_DIR    = $(ANALYSIS_DIR)/positions
POSITIONS        = $(FLAT_RUNS:%=$(POSITIONS_DIR)/%/slice_positions.txt)
POSITIONS_TABLE ?= $(POSITIONS_DIR)/table.txt

$(POSITIONS_DIR)/%/slice_positions.txt: $(FLAT_DEPS) scripts/slice_positions.tcl
	$(call flat_session,scripts/slice_positions.tcl,$*,$(@D))

slice-positions: $(POSITIONS)
	python3 scripts/check_slice_positions.py --budgets signoff/mtt_slice.toml --table $(POSITIONS_TABLE) $^

# ---------------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------------
CLOCK_DIR = $(ANALYSIS_DIR)/clock

$(CLOCK_DIR)/%/clock_arrivals.txt: $(FLAT_DEPS) scripts/clock_figures.tcl
	$(call flat_session,scripts/clock_figures.tcl,$*,$(@D))

clock-figures: $(CLOCK_DIR)/func_ss/clock_arrivals.txt $(CLOCK_DIR)/func_ff/clock_arrivals.txt
	python3 scripts/check_clock_figures.py $^

# ---------------------------------------------------------------------------
# Cell shares
# ---------------------------------------------------------------------------
KIT_CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_shares = python3 scripts/cell_shares.py --level $(1) --netlist $(2) --lef $(KIT_CELL_LEFS) \
              $(if $(wildcard build/$(1)/4_cts.hold_cells),--hold-list build/$(1)/4_cts.hold_cells)

cell-shares: $(ANALYSIS_DIR)/inputs.txt
	@status=0; \
	$(call cell_shares,mtt_slice,$(SLICE_NETLIST)) || status=1; \
	$(call cell_shares,goshen_mtt,$(TOP_NETLIST)) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
SCAN_DIR    = $(ANALYSIS_DIR)/scan
SIM_CELLS   = $(ANALYSIS_DIR)/sim/cells.v
KIT_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MACROS  = tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv
SCAN_SIM    = poppy sim --threads $(ANALYSIS_THREADS) --build-threads $(ANALYSIS_THREADS) --seed 1 \
              --timescale 1ns/1ps -nospecify -v $(abspath $(SIM_CELLS)) $(abspath $(SIM_MACROS))

$(SIM_CELLS): scripts/sim_cells.py
	python3 scripts/sim_cells.py $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	  $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v \
	  $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(KIT_MODELS)/empty.v -o $@

# Arguments: level, netlists, folder. The trace writes the bench; the
# simulator exits 1 on a chain that delivers a wrong bit, and any other
# non-zero code means the run did not finish.
scan_shift = mkdir -p $(3) && \
	python3 scripts/scan_chains.py --level $(1) --netlist $(2) --bench $(3)/scan_shift_tb.sv > $(3)/trace.txt; \
	status=$$?; cat $(3)/trace.txt; test $$status -eq 0 || exit 1; \
	start=$$(date +%s); \
	( cd $(3) && timeout $(ANALYSIS_SECONDS) $(SCAN_SIM) $(abspath $(2)) scan_shift_tb.sv --top scan_shift_tb ) \
	  > $(3)/sim.log 2>&1; \
	status=$$?; \
	grep '^scan shift' $(3)/sim.log; \
	echo "$(1) scan shift: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^scan shift: PASS' $(3)/sim.log

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SIM_CELLS) $(ANALYSIS_DIR)/inputs.txt
	@$(call scan_shift,mtt_slice,$(SLICE_NETLIST),$(SCAN_DIR)/mtt_slice)

scan-shift-top: $(SIM_CELLS) $(ANALYSIS_DIR)/inputs.txt
	@$(call scan_shift,goshen_mtt,$(TOP_NETLIST) $(SLICE_NETLIST),$(SCAN_DIR)/goshen_mtt)

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------
# Each check must fail on its bad input: a 600 ps clock, a slice clocked
# four buffers late, a slice with too many hold and SLVT cells, a scan
# flop whose enable is tied low.
CASES_DIR = $(ANALYSIS_DIR)/cases

# A bad input must fail whatever the pending list holds, so each case is
# judged against an empty list of its own.
NO_PENDING = $(CASES_DIR)/no_pending

$(NO_PENDING):
	@mkdir -p $(@D)
	@: > $@

# Arguments: command, log, line that the failure must print
define expect_failure
	@if $(1) > $(2) 2>&1; then cat $(2); echo "check passed its bad input"; exit 1; fi
	@cat $(2)
	@grep -q '$(3)' $(2) || { echo "check failed, but not with '$(3)'"; exit 1; }
endef

flat-timing-fails: $(ANALYSIS_DIR)/inputs.txt $$(call estimated,ss) $(NO_PENDING)
	@mkdir -p $(CASES_DIR)/flat
	python3 tests/cases/flat_short_period.py constraints/goshen_mtt.func.sdc $(CASES_DIR)/flat/short_period.sdc
	$(call flat_session,scripts/flat_timing.tcl,func_ss,$(CASES_DIR)/flat,SDC=$(CASES_DIR)/flat/short_period.sdc)
	$(call expect_failure,python3 scripts/check_flat_timing.py --pending $(NO_PENDING) $(CASES_DIR)/flat/flat_timing.txt,$(CASES_DIR)/flat/check.log,^FAIL flat_timing_func_ss_setup)
	@echo "flat timing failed on the short period, as it must"

slice-positions-fails: $(POSITIONS)
	@mkdir -p $(POSITIONS_DIR)/case
	python3 tests/cases/port_budget_cut.py signoff/mtt_slice.toml $(POSITIONS_DIR)/case/mtt_slice_cut.toml
	$(call expect_failure,python3 scripts/check_slice_positions.py --budgets $(POSITIONS_DIR)/case/mtt_slice_cut.toml $^,$(POSITIONS_DIR)/case/check.log,^FAIL slice_positions_func_u_slice[0-7]_requests_out)
	@echo "slice positions failed on the cut budget, as they must"

CLOCK_CASE_NETLIST = $(CASES_DIR)/clock/goshen_mtt_late_tap.v

clock-figures-fails: $(ANALYSIS_DIR)/inputs.txt $$(call estimated,ss) $$(call estimated,ff) $(NO_PENDING)
	@mkdir -p $(CASES_DIR)/clock
	python3 tests/cases/clock_tap_late.py $(TOP_NETLIST) $(CLOCK_CASE_NETLIST)
	$(call flat_session,scripts/clock_figures.tcl,func_ss,$(CASES_DIR)/clock/ss,TOP_NETLIST=$(CLOCK_CASE_NETLIST))
	$(call flat_session,scripts/clock_figures.tcl,func_ff,$(CASES_DIR)/clock/ff,TOP_NETLIST=$(CLOCK_CASE_NETLIST))
	$(call expect_failure,python3 scripts/check_clock_figures.py --pending $(NO_PENDING) $(CASES_DIR)/clock/ss/clock_arrivals.txt \
	  $(CASES_DIR)/clock/ff/clock_arrivals.txt,$(CASES_DIR)/clock/check.log,^FAIL clock_taps_ff)
	@echo "clock figures failed on the late slice clock, as they must"

cell-shares-fails: $(ANALYSIS_DIR)/inputs.txt $(NO_PENDING)
	@mkdir -p $(CASES_DIR)/cells
	python3 tests/cases/cell_shares_heavy.py $(SLICE_NETLIST) $(CASES_DIR)/cells/mtt_slice_heavy.v
	$(call expect_failure,$(call cell_shares,mtt_slice,$(CASES_DIR)/cells/mtt_slice_heavy.v) --pending $(NO_PENDING),$(CASES_DIR)/cells/check.log,^FAIL cell_shares_mtt_slice_hold)
	@grep -q '^FAIL cell_shares_mtt_slice_slvt' $(CASES_DIR)/cells/check.log || { echo "no SLVT failure"; exit 1; }
	@echo "cell shares failed on the heavy slice, as they must"

scan-shift-fails: $(SIM_CELLS) $(ANALYSIS_DIR)/inputs.txt
	@mkdir -p $(CASES_DIR)/scan
	python3 tests/cases/scan_enable_off.py $(SLICE_NETLIST) $(CASES_DIR)/scan/mtt_slice_enable_off.v
	$(call expect_failure,( $(call scan_shift,mtt_slice,$(CASES_DIR)/scan/mtt_slice_enable_off.v,$(CASES_DIR)/scan/sim) ),$(CASES_DIR)/scan/check.log,^scan shift: FAIL 1 of 8 chains)
	@echo "scan shift failed on the flop without scan enable, as it must"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The top timed afresh from the hand-off folder alone, against the flow's
# final report, each hand-off SDC read for anything it sources, and the
# slice's LEF pins against its routed DEF and its cell in the hand-off
# GDS. Nothing here collects the hand-off, which make handoff does.
HANDOFF_DIR       ?= build/handoff
HANDOFF_CHECK_DIR  = build/handoff-check
HANDOFF_EXPECTED  ?= $(HANDOFF_CHECK_DIR)/expected.txt
HANDOFF_THREADS   ?= 2
HANDOFF_PNR        = laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_KIT        = $(FLOW_HOME)/platforms/asap7
HANDOFF_CASES      = $(HANDOFF_CHECK_DIR)/cases
check_handoff      = python3 scripts/check_handoff.py --slack $(2)/slack.txt --sdc-dir $(1)/sdc \
                     --def build/mtt_slice/6_final.def --gds $(1)/gds/goshen_mtt.gds \
                     --tech-lef $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
                     --layer-map $(HANDOFF_KIT)/KLayout/asap7.lyt
CHECK_HANDOFF      = $(call check_handoff,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))

.PHONY: check-handoff check-handoff-fails

# The final stage reports the worst slack over both corners; in this
# layout the worst setup lies at SS and the worst hold at FF.
$(HANDOFF_CHECK_DIR)/expected.txt: build/goshen_mtt/6_final.rpt FORCE
	@mkdir -p $(@D)
	awk '/^worst slack max / {print "setup_ss", $$4} /^worst slack min / {print "hold_ff ", $$4}' $< > $@

# A fresh session on every call, so that its figures belong to the
# hand-off folder named. Arguments: views, output folder.
define handoff_session
	@test -f $(1)/MANIFEST || { echo "FAIL handoff: no hand-off views in $(1), which make handoff collects"; exit 1; }
	@mkdir -p $(2)
	@rm -f $(2)/slack.txt
	@start=$$(date +%s); \
	HANDOFF_DIR=$(1) OUT_DIR=$(2) timeout $(ANALYSIS_SECONDS) $(HANDOFF_PNR) scripts/check_handoff.tcl \
	  > $(2)/check_handoff.log 2>&1 || { tail -20 $(2)/check_handoff.log; exit 1; }; \
	echo "check_handoff timing: $$(( $$(date +%s) - start )) s"
endef

check-handoff: $(HANDOFF_EXPECTED) scripts/check_handoff.tcl flow/lib/kit.tcl
	$(call handoff_session,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))
	$(CHECK_HANDOFF) --expected $(HANDOFF_EXPECTED) --lef $(HANDOFF_DIR)/lef/mtt_slice.lef

# Each part must fail on a bad input: an expected setup slack 5 ps above
# the flow's, a slice LEF with req_data[0] moved half a pin pitch, and
# views whose SDC are the sign-off constraints, which count the budgets
# from the ideal clock edge in a session that has not built the tree.
HANDOFF_HELPER_SDC = $(HANDOFF_CASES)/helper_sdc

check-handoff-fails: $(HANDOFF_EXPECTED) scripts/check_handoff.tcl flow/lib/kit.tcl tests/cases/lef_pin_moved.py
	$(call handoff_session,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))
	@mkdir -p $(HANDOFF_CASES)
	awk '$$1 == "setup_ss" {$$2 += 5} {print}' $(HANDOFF_EXPECTED) > $(HANDOFF_CASES)/expected_moved.txt
	$(call expect_failure,$(CHECK_HANDOFF) --expected $(HANDOFF_CASES)/expected_moved.txt \
	  --lef $(HANDOFF_DIR)/lef/mtt_slice.lef,$(HANDOFF_CASES)/expected_moved.log,^FAIL handoff_setup_ss)
	@echo "hand-off check failed on the moved expected slack, as it must"
	python3 tests/cases/lef_pin_moved.py $(HANDOFF_DIR)/lef/mtt_slice.lef $(HANDOFF_CASES)/pin_moved.lef
	$(call expect_failure,$(CHECK_HANDOFF) --expected $(HANDOFF_EXPECTED) \
	  --lef $(HANDOFF_CASES)/pin_moved.lef,$(HANDOFF_CASES)/pin_moved.log,^FAIL handoff_pins_def)
	@grep -q '^FAIL handoff_pins_gds' $(HANDOFF_CASES)/pin_moved.log || { echo "no GDS pin failure"; exit 1; }
	@echo "hand-off check failed on the moved LEF pin, as it must"
	@rm -rf $(HANDOFF_HELPER_SDC)
	@mkdir -p $(HANDOFF_HELPER_SDC)/views/sdc
	@for item in $(HANDOFF_DIR)/*; do \
	  [ "$$(basename $$item)" = sdc ] || ln -s $(abspath $(HANDOFF_DIR))/$$(basename $$item) $(HANDOFF_HELPER_SDC)/views/; done
	cp constraints/goshen_mtt.*.sdc constraints/mtt_slice.*.sdc $(HANDOFF_HELPER_SDC)/views/sdc/
	$(call handoff_session,$(HANDOFF_HELPER_SDC)/views,$(HANDOFF_HELPER_SDC))
	$(call expect_failure,$(call check_handoff,$(HANDOFF_HELPER_SDC)/views,$(HANDOFF_HELPER_SDC)) \
	  --expected $(HANDOFF_EXPECTED) --lef $(HANDOFF_DIR)/lef/mtt_slice.lef,$(HANDOFF_HELPER_SDC)/check.log,^FAIL handoff_sdc_alone)
	@grep -q '^FAIL handoff_setup_ss\|^FAIL handoff_hold_ff' $(HANDOFF_HELPER_SDC)/check.log \
	  || { echo "no slack failure on the sign-off constraints"; exit 1; }
	@echo "hand-off check failed on the sign-off constraints read alone, as it must"

.DEFAULT_GOAL := $(ANALYSIS_GOAL)
