# ===========================================================================
# eqcheck.mk : eqcheck proofs of the layout netlists against the RTL
# ===========================================================================

# Included anywhere, this file leaves the default goal as it was.
EQ_GOAL := $(.DEFAULT_GOAL)

SYNTH        ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
EQ_BUILD     ?= build
EQ_THREADS   ?= 4
EQ_SECONDS   ?= 900

# Layout netlists, newest stage first
EQ_STAGES = 6_final 5_route 4_cts 3_place

# SS Liberty of every flavour, the macros' views last
EQ_LIBS = $(shell printf 'source flow/lib/kit.tcl\nputs [kit_libs SS]\n' | tclsh)

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
EQ_CLOCKS_mtt_slice  = clk
EQ_CLOCKS_goshen_mtt = clk pclk

EQ_BOXES_mtt_slice  =
EQ_BOXES_goshen_mtt = mtt_slice

# Synthesis of the top reads the slice as its SS view
EQ_BOX_LIBS_mtt_slice  =
EQ_BOX_LIBS_goshen_mtt = $(EQ_BUILD)/mtt_slice/mtt_slice_ss.lib

# The RTL ties every scan output low and the layout drives it from the
# chains, so scan_out is taken off both sides. At the top the chains also
# run through the slices' scan_in pins, which the RTL ties low. These are
# tied low in the copy of the netlist too, which the slice proof covers:
# with scan_en held low no slice output depends on scan_in.
EQ_CUT_mtt_slice  = --output-port scan_out
EQ_CUT_goshen_mtt = --output-port scan_out --tie-pin mtt_slice.scan_in --blocks in/ref.v.boxes

# ---------------------------------------------------------------------------
# One proof
# ---------------------------------------------------------------------------
# Arguments: level, working folder, case script or nothing. The proof runs
# in the real working folder, because eqcheck refuses a path through the
# build link, with its inputs in in/ one folder below. It leaves the exit
# code in status and the verdict in verdict.
define eq_prove
	rm -rf $(2)/in; mkdir -p $(2)/in; \
	work=$$(realpath -e $(2)) || exit 1; \
	netlist=; \
	for stage in $(EQ_STAGES); do \
	  if [ -f $(EQ_BUILD)/$(1)/$$stage.v ]; then netlist=$(EQ_BUILD)/$(1)/$$stage.v; break; fi; \
	done; \
	if [ -z "$$netlist" ]; then \
	  echo "eqcheck $(1): no layout netlist in $(EQ_BUILD)/$(1)"; exit 1; fi; \
	libs="$(EQ_LIBS)"; \
	if [ -z "$$libs" ]; then echo "eqcheck $(1): no Liberty files from flow/lib/kit.tcl"; exit 1; fi; \
	for lib in $$libs; do [ -f $$lib ] || { echo "eqcheck $(1): no $$lib"; exit 1; }; done; \
	start=$$(date +%s); \
	$(call eq_stages,$(1),$(2)) \
	$(call eq_reference,$(1),$(2)) \
	$(if $(EQ_BOXES_$(1)),for stage in $(2)/in/stages/*.v; do cat $(2)/in/ref.v.boxes >> $$stage; done;) \
	cp $$netlist $(2)/in/layout.v; \
	( cd $$work && python3 $(CURDIR)/scripts/scan_free_netlist.py in/layout.v in/net.v $(EQ_CUT_$(1)) ) \
	  > $(2)/cut.log 2>&1 || { cat $(2)/cut.log; exit 1; }; \
	rm $(2)/in/layout.v; \
	$(if $(3),python3 $(3) $(2)/in/net.v $(2)/in/case.v > $(2)/case.log 2>&1 \
	  || { cat $(2)/case.log; exit 1; }; mv $(2)/in/case.v $(2)/in/net.v;) \
	$(call eq_job,$(1),$(2)) \
	( cd $$work && timeout $$(( $(EQ_SECONDS) + 300 )) \
	    eqcheck --config job.yaml ) > $(2)/eqcheck.out 2>&1; \
	status=$$?; \
	verdict=$$(sed -n 's/.*Verdict: \([A-Z-]* (exit [0-9]*)\).*/\1/p' $(2)/eqcheck.out | tail -1); \
	echo "eqcheck $(1) $$(basename $$netlist): $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s"
endef

# The flow's synthesis script, run again with -stages added, writes the
# stages that guide the proof. Its netlist must equal the flow's byte for
# byte while the layout still comes from this RTL. The stages name the
# slices without declaring them, and eqcheck leaves such stages unread, so
# the box declarations of the reference are added to each. The top's proof
# then takes 13 s in place of 80.
define eq_stages
	sed 's|^synthesize .*|& -stages $$::env(EQ_STAGES_DIR)|' $(SYNTH_SCRIPT) > $(2)/synth.tcl; \
	grep -q '^synthesize .* -stages ' $(2)/synth.tcl \
	  || { echo "eqcheck $(1): no synthesize line in $(SYNTH_SCRIPT)"; exit 1; }; \
	mkdir -p $(2)/synth; \
	LEVEL=$(1) OUT_DIR=$(2)/synth RTL_LIST=rtl/$(1).f SDC=constraints/$(1).func.sdc \
	BLACKBOXES="$(EQ_BOXES_$(1))" BOX_LIBS="$(EQ_BOX_LIBS_$(1))" THREADS=$(EQ_THREADS) \
	EQ_STAGES_DIR=$$work/in/stages \
	  $(SYNTH) $(2)/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; \
	cmp -s $(2)/synth/1_synth.v $(EQ_BUILD)/$(1)/1_synth.v \
	  || echo "eqcheck $(1): the RTL no longer synthesizes to $(EQ_BUILD)/$(1)/1_synth.v";
endef

# The reference in word-level cells, with the slices as black boxes
define eq_reference
	$(SYNTH) ref --top $(1) $(addprefix --blackbox ,$(EQ_BOXES_$(1))) \
	  $$(for lib in $$libs; do printf -- '--lib %s ' $$lib; done) \
	  --remove-port scan_out --threads $(EQ_THREADS) --findings $(2)/in/ref.findings \
	  -o $(2)/in/ref.v $$(python3 scripts/rtl_files.py rtl/$(1).f | tr ' ' '\n' | grep -v '\.f$$') \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }; \
	grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' $(2)/in/ref.findings \
	  | sed 's/^/eqcheck $(1): reference finding: /';
endef

# The job. With several clocks the control rule is off, so glitches and
# crossings between clk and pclk go unchecked here.
define eq_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $$libs | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(printf "'%s', " $(EQ_CLOCKS_$(1)) | sed 's/, $$//')]"; \
	  $(if $(word 2,$(EQ_CLOCKS_$(1))),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_SECONDS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(2)/job.yaml;
endef

# A pass needs exit 0 and the verdict EQUIVALENT.
define eq_pass
	@$(call eq_prove,$(1),$(EQ_BUILD)/eqcheck/$(1)); \
	if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQ_BUILD)/eqcheck/$(1)/eqcheck.out; then \
	  grep -v 'diagnosis: suspect' $(EQ_BUILD)/eqcheck/$(1)/eqcheck.out | tail -20; \
	  echo "eqcheck $(1): FAIL (exit $$status), see $(EQ_BUILD)/eqcheck/$(1)"; exit 1; fi
endef

.PHONY: eqcheck eqcheck-slice eqcheck-top eqcheck-fails

# ---------------------------------------------------------------------------
# Proofs of both levels
# ---------------------------------------------------------------------------
eqcheck: eqcheck-slice eqcheck-top

eqcheck-slice:
	$(call eq_pass,mtt_slice)

eqcheck-top:
	$(call eq_pass,goshen_mtt)

# ---------------------------------------------------------------------------
# Failing case
# ---------------------------------------------------------------------------
# The slice netlist with the D pin of the bst_valid register tied low. The
# proof must end in a difference (exit 1) that reaches bst_valid.
EQ_CASE     = tests/cases/register_tied.py
EQ_CASE_DIR = $(EQ_BUILD)/eqcheck/mtt_slice/tied

eqcheck-fails:
	@$(call eq_prove,mtt_slice,$(EQ_CASE_DIR),$(EQ_CASE)); \
	if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQ_CASE_DIR)/eqcheck.out \
	   || ! grep -q 'Found difference for PO: bst_valid' $(EQ_CASE_DIR)/eqcheck.out; then \
	  grep -v 'diagnosis: suspect' $(EQ_CASE_DIR)/eqcheck.out | tail -20; \
	  echo "eqcheck did not find the tied bst_valid register (exit $$status), see $(EQ_CASE_DIR)"; exit 1; fi; \
	echo "eqcheck found the tied bst_valid register, as it must"

# Names of the proofs by their purpose, for the landing checks
.PHONY: equivalence equivalence-fails
equivalence: eqcheck
equivalence-fails: eqcheck-fails

.DEFAULT_GOAL := $(EQ_GOAL)
