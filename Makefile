# ===========================================================================
# Makefile : synthesis and layout stages of both levels
# ===========================================================================

# The router's results depend on the thread count, which is part of every
# stage's input hash: the committed figures come from 12.
THREADS   ?= 12
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME THREADS

include tools/include.mk

BUILD := build
SLICE := mtt_slice
TOP   := goshen_mtt

SLICE_DIR := $(BUILD)/$(SLICE)
TOP_DIR   := $(BUILD)/$(TOP)

# The stage's inputs are taken from the file list and the folders below,
# and every result is remade from committed files alone.
RTL_LIST_$(SLICE) ?= rtl/$(SLICE).f
RTL_LIST_$(TOP)   ?= rtl/$(TOP).f
rtl_sources = $(shell test -f $(1) && python3 scripts/rtl_files.py $(1))

FLOW_LIB = $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))

# The slice abstract stands for every slice of the top. It is written from
# the routed slice with its extracted wires, so that the top balances its
# own tree to the routed slice's insertion: a top balanced to the clock
# tree stage's views misses hold on the final ones. ABSTRACT_FROM=4_cts
# lets the top start before the slice is routed.
SLICE_VIEWS = $(SLICE_DIR)/$(SLICE).lef $(SLICE_DIR)/$(SLICE)_ss.lib $(SLICE_DIR)/$(SLICE)_tt.lib $(SLICE_DIR)/$(SLICE)_ff.lib \
              $(SLICE_DIR)/$(SLICE)_ss.latency
ABSTRACT_FROM ?= 6_final

SYNTH_BOXES_$(TOP)  = $(SLICE)
SYNTH_LIBS_$(TOP)   = $(SLICE_DIR)/$(SLICE)_ss.lib
LAYOUT_DEPS_$(TOP)  = $(SLICE_VIEWS)

# The top's setup and floorplan source these scripts of its own too.
LAYOUT_DEPS_$(TOP) += $(addprefix flow/$(TOP)/,pdn.tcl pins.tcl bumps.tcl scan.tcl)

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE all place ci synth-slice floorplan-slice place-slice cts-slice abstract-slice \
        picture-slice synth-top floorplan-top place-top picture-top clean-slice clean-top \
        check-floorplan check-floorplan-slice check-floorplan-top \
        check-floorplan-fails check-floorplan-fails-slice check-floorplan-fails-top

all: final-slice final-top

place: place-slice place-top

# ---------------------------------------------------------------------------
# Input hashes
# ---------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates:
# the hash file is rewritten only when the sums differ.
define write_hash
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

$(BUILD)/%/synth.inputs.sha: $$(call rtl_sources,$$(RTL_LIST_$$*)) $$(RTL_LIST_$$*) scripts/rtl_files.py \
                             $$(wildcard constraints/$$*.func.sdc) $$(SYNTH_LIBS_$$*) \
                             flow/lib/kit.tcl $(TOOL_FILES) FORCE
	$(call write_hash,$(SYNTH) $(SYNTH_BOXES_$*))

$(BUILD)/%/floorplan.inputs.sha: $(BUILD)/%/1_synth.v $(FLOW_LIB) \
                                 $$(wildcard flow/$$*/setup.tcl flow/$$*/floorplan.tcl) \
                                 $$(wildcard constraints/$$*.*.sdc) $$(LAYOUT_DEPS_$$*) \
                                 $(TOOL_FILES) FORCE
	$(call write_hash,$(PNR))

$(BUILD)/%/place.inputs.sha: $(BUILD)/%/2_floorplan.odb $(FLOW_LIB) \
                             $$(wildcard flow/$$*/setup.tcl flow/$$*/clock.tcl flow/$$*/eco.tcl) \
                             $$(wildcard constraints/$$*.*.sdc) $$(LAYOUT_DEPS_$$*) \
                             $(TOOL_FILES) FORCE
	$(call write_hash,$(PNR))

$(BUILD)/%/cts.inputs.sha: $(BUILD)/%/3_place.odb $(FLOW_LIB) \
                           $$(wildcard flow/$$*/setup.tcl flow/$$*/clock.tcl flow/$$*/eco.tcl) \
                           $$(wildcard constraints/$$*.*.sdc) $$(LAYOUT_DEPS_$$*) \
                           $(TOOL_FILES) FORCE
	$(call write_hash,$(PNR))

$(BUILD)/%/route.inputs.sha: $(BUILD)/%/4_cts.odb $(FLOW_LIB) \
                             $$(wildcard flow/$$*/setup.tcl flow/$$*/clock.tcl) \
                             $$(wildcard constraints/$$*.*.sdc) $$(LAYOUT_DEPS_$$*) \
                             $(TOOL_FILES) FORCE
	$(call write_hash,$(PNR))

$(BUILD)/%/eco.inputs.sha: $(BUILD)/%/5_route.odb $(FLOW_LIB) \
                           $$(wildcard flow/$$*/setup.tcl flow/$$*/clock.tcl) \
                           $$(wildcard constraints/$$*.*.sdc) $$(LAYOUT_DEPS_$$*) \
                           $(TOOL_FILES) FORCE
	$(call write_hash,$(PNR))

$(BUILD)/%/final.inputs.sha: $(BUILD)/%/5_eco.odb $(FLOW_LIB) flow/$$*/setup.tcl \
                             $$(wildcard constraints/$$*.*.sdc) $$(LAYOUT_DEPS_$$*) \
                             $(TOOL_FILES) FORCE
	$(call write_hash,$(PNR))

$(SLICE_DIR)/abstract.inputs.sha: $(SLICE_DIR)/$(ABSTRACT_FROM).odb $(FLOW_LIB) flow/$(SLICE)/setup.tcl \
                                  $(wildcard constraints/$(SLICE).*.sdc) $(TOOL_FILES) FORCE
	$(call write_hash,$(PNR) $(ABSTRACT_FROM))

# One layout stage in a session of its own: stage, settings, log suffix
define run_stage
	@start=$$(date +%s); \
	LEVEL=$(notdir $(@D)) BUILD_DIR=$(@D) STAGE=$(1) $(2) $(PNR) flow/lib/run.tcl > $(@D)/$(1)$(3).log 2>&1 \
	  || { tail -20 $(@D)/$(1)$(3).log; exit 1; }; \
	echo "$(notdir $(@D)) $(1)$(3): $$(( $$(date +%s) - start )) s"
endef

# ---------------------------------------------------------------------------
# Stages, both levels
# ---------------------------------------------------------------------------
$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.inputs.sha
	@start=$$(date +%s); \
	LEVEL=$* OUT_DIR=$(@D) RTL_LIST=$(RTL_LIST_$*) SDC=constraints/$*.func.sdc \
	BLACKBOXES="$(SYNTH_BOXES_$*)" BOX_LIBS="$(SYNTH_LIBS_$*)" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "$* synth: $$(( $$(date +%s) - start )) s"

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.inputs.sha
	$(call run_stage,floorplan)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.inputs.sha
	$(call run_stage,place)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.inputs.sha
	$(call run_stage,cts)

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.inputs.sha
	$(call run_stage,route)

$(BUILD)/%/5_eco.odb: $(BUILD)/%/eco.inputs.sha
	$(call run_stage,eco)

$(BUILD)/%/6_final.odb: $(BUILD)/%/final.inputs.sha
	$(call run_stage,final)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The routed DEF with the kit's cell layouts and, at the top, the routed
# slice's GDS. The memories have layout views only and stay empty cells.
KIT_DIR   = $(FLOW_HOME)/platforms/asap7
KIT_LEFS  = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(KIT_DIR)/lef/$(ram).lef)
KIT_GDS   = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_$(TOP) = $(SLICE_DIR)/$(SLICE).lef
GDS_DEPS_$(TOP) = $(SLICE_DIR)/6_final.gds
GDS_BLOCKS_$(TOP) = $(SLICE)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb scripts/def_gds.py $$(GDS_DEPS_$$*) $$(GDS_LEFS_$$*)
	@start=$$(date +%s); \
	python3 scripts/def_gds.py --def $(@D)/6_final.def --design $* --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(GDS_LEFS_$*) --gds $(KIT_GDS) $(GDS_DEPS_$*) --allow-empty 'fakeram.*' \
	  --blocks $(GDS_BLOCKS_$*) -o $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }; \
	echo "$* gds: $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Slice abstract
# ---------------------------------------------------------------------------
# Each view is written in a session of its own, with one corner loaded.
$(SLICE_VIEWS) &: $(SLICE_DIR)/abstract.inputs.sha
	$(call run_stage,abstract,VIEW=lef FROM_STAGE=$(ABSTRACT_FROM),_lef)
	$(call run_stage,abstract,VIEW=ss FROM_STAGE=$(ABSTRACT_FROM),_ss)
	$(call run_stage,abstract,VIEW=tt FROM_STAGE=$(ABSTRACT_FROM),_tt)
	$(call run_stage,abstract,VIEW=ff FROM_STAGE=$(ABSTRACT_FROM),_ff)

# ---------------------------------------------------------------------------
# Top views for hand-off
# ---------------------------------------------------------------------------
TOP_VIEWS = $(TOP_DIR)/$(TOP).lef $(TOP_DIR)/$(TOP)_ss.lib $(TOP_DIR)/$(TOP)_tt.lib $(TOP_DIR)/$(TOP)_ff.lib

$(TOP_DIR)/abstract.inputs.sha: $(TOP_DIR)/6_final.odb $(FLOW_LIB) flow/$(TOP)/setup.tcl \
                                $(wildcard constraints/$(TOP).*.sdc) $(SLICE_VIEWS) $(TOOL_FILES) FORCE
	$(call write_hash,$(PNR) 6_final)

$(TOP_VIEWS) &: $(TOP_DIR)/abstract.inputs.sha
	$(call run_stage,abstract,VIEW=lef FROM_STAGE=6_final,_lef)
	$(call run_stage,abstract,VIEW=ss FROM_STAGE=6_final,_ss)
	$(call run_stage,abstract,VIEW=tt FROM_STAGE=6_final,_tt)
	$(call run_stage,abstract,VIEW=ff FROM_STAGE=6_final,_ff)

# ---------------------------------------------------------------------------
# Hand-off SDC
# ---------------------------------------------------------------------------
# Each level's constraints by mode, with the budgets' clock reference
# resolved on the routed layout, one mode a session.
HANDOFF_SDC = $(foreach dir,$(SLICE_DIR) $(TOP_DIR),$(dir)/handoff.func.sdc $(dir)/handoff.shift.sdc)

$(BUILD)/%/sdc.inputs.sha: $(BUILD)/%/6_final.odb $(FLOW_LIB) flow/$$*/setup.tcl \
                           $$(wildcard constraints/$$*.*.sdc) $$(LAYOUT_DEPS_$$*) $(TOOL_FILES) FORCE
	$(call write_hash,$(PNR))

$(SLICE_DIR)/handoff.func.sdc $(SLICE_DIR)/handoff.shift.sdc &: $(SLICE_DIR)/sdc.inputs.sha
	$(call run_stage,sdc,MODE=func,_func)
	$(call run_stage,sdc,MODE=shift,_shift)

$(TOP_DIR)/handoff.func.sdc $(TOP_DIR)/handoff.shift.sdc &: $(TOP_DIR)/sdc.inputs.sha
	$(call run_stage,sdc,MODE=func,_func)
	$(call run_stage,sdc,MODE=shift,_shift)

# ---------------------------------------------------------------------------
# Hand-off and sign-off
# ---------------------------------------------------------------------------
# The hand-off folder holds the assembled GDS, the top's LEF and Liberty,
# the netlists and extracted parasitics of both levels and the SDC of each
# mode, with a list of their checksums.
.PHONY: handoff signoff
handoff: $(SLICE_DIR)/6_final.gds $(TOP_DIR)/6_final.gds $(TOP_VIEWS) $(SLICE_VIEWS) $(HANDOFF_SDC) scripts/handoff.sh
	bash scripts/handoff.sh $(BUILD) $(BUILD)/handoff

# Every level from the RTL to GDS, then the sign-off command on each level
# in full and the project's own checks
signoff:
	bash scripts/signoff.sh

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# Drawn by OpenROAD from the DEF, since the router draws none.
$(BUILD)/%/place.png: $(BUILD)/%/3_place.odb flow/lib/picture.tcl
	LEVEL=$* DEF=$(@D)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# The committed pictures of both routed levels (doc/pictures/README.rst)
doc-pictures: $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb $(SLICE_VIEWS) flow/$(TOP)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/6_final.def EXTRA_LEFS=$(SLICE_DIR)/$(SLICE).lef \
	  IMAGE=doc/pictures/$(TOP).png RESOLUTION=0.9 \
	  openroad -no_splash -exit flow/$(TOP)/picture.tcl > $(TOP_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture_final.log; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE_DIR)/6_final.def EXTRA_LEFS= \
	  IMAGE=doc/pictures/$(SLICE).png RESOLUTION=0.25 \
	  openroad -no_splash -exit flow/$(TOP)/picture.tcl > $(SLICE_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/picture_final.log; exit 1; }

# ---------------------------------------------------------------------------
# Tap arrivals
# ---------------------------------------------------------------------------
# Arrival of the clock at each slice clock pin of the top at SS and FF, on
# estimates up to the tree and on extracted wires once routed; the report
# fails on a spread of over 15 ps.
TAPS_FROM ?= 6_final

.PHONY: cts-top taps-top route-slice final-slice route-top final-top doc-pictures
taps-top: $(TOP_DIR)/$(TAPS_FROM).odb flow/$(TOP)/taps.tcl
	BUILD_DIR=$(TOP_DIR) FROM_STAGE=$(TAPS_FROM) $(PNR) flow/$(TOP)/taps.tcl > $(TOP_DIR)/taps.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/taps.log; exit 1; }
	@cat $(TOP_DIR)/$(TAPS_FROM).taps.rpt

# The report must fail on a bad input: u_slice5 clocked four buffers late.
.PHONY: taps-top-fails
taps-top-fails: $(TOP_DIR)/$(TAPS_FROM).odb flow/$(TOP)/taps.tcl tests/cases/tap_late.tcl
	@mkdir -p $(TOP_DIR)/cases
	BUILD_DIR=$(TOP_DIR) FROM_STAGE=$(TAPS_FROM) CASE_DIR=$(TOP_DIR)/cases/tap_late \
	  $(PNR) tests/cases/tap_late.tcl > $(TOP_DIR)/cases/tap_late.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/cases/tap_late.log; exit 1; }
	@if BUILD_DIR=$(TOP_DIR)/cases/tap_late SLICE_DIR=$(SLICE_DIR) FROM_STAGE=$(TAPS_FROM) \
	  $(PNR) flow/$(TOP)/taps.tcl > $(TOP_DIR)/cases/tap_late_report.log 2>&1; then \
	  echo "tap report passed a slice clocked late"; exit 1; fi
	@grep '^FAIL tap spread' $(TOP_DIR)/cases/tap_late/$(TAPS_FROM).taps.rpt
	@echo "tap report failed on the late slice, as it must"

# ---------------------------------------------------------------------------
# Floorplan checks
# ---------------------------------------------------------------------------
CHECK_SLICE = python3 scripts/check_floorplan.py --floorplan $(SLICE_DIR)/2_floorplan.def \
              --setup flow/$(SLICE)/setup.tcl
CHECK_TOP   = python3 scripts/check_top_floorplan.py --lef $(SLICE_DIR)/$(SLICE).lef

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_DIR)/3_place.odb
	$(CHECK_SLICE) --placed $(SLICE_DIR)/3_place.def

check-floorplan-top: $(TOP_DIR)/3_place.odb $(SLICE_VIEWS)
	$(CHECK_TOP) $(TOP_DIR)/3_place.def

# Each check must fail on a bad input: a slice pin moved to the north
# edge, a south-row slice left unmirrored.
check-floorplan-fails: check-floorplan-fails-slice check-floorplan-fails-top

check-floorplan-fails-slice: $(SLICE_DIR)/3_place.odb
	@mkdir -p $(SLICE_DIR)/cases
	python3 tests/cases/pin_north.py $(SLICE_DIR)/3_place.def $(SLICE_DIR)/cases/pin_north.def
	@if $(CHECK_SLICE) --placed $(SLICE_DIR)/cases/pin_north.def --pending /dev/null > $(SLICE_DIR)/cases/pin_north.log; then \
	  echo "check passed a pin on the north edge"; exit 1; fi
	@grep '^FAIL pins on south edge' $(SLICE_DIR)/cases/pin_north.log
	@echo "check failed on the moved pin, as it must"

check-floorplan-fails-top: $(TOP_DIR)/3_place.odb $(SLICE_VIEWS)
	@mkdir -p $(TOP_DIR)/cases
	python3 tests/cases/top_slice_turned.py $(TOP_DIR)/3_place.def $(TOP_DIR)/cases/slice_turned.def
	@if $(CHECK_TOP) $(TOP_DIR)/cases/slice_turned.def > $(TOP_DIR)/cases/slice_turned.log; then \
	  echo "check passed an unmirrored south-row slice"; exit 1; fi
	@grep '^FAIL  orientations' $(TOP_DIR)/cases/slice_turned.log
	@echo "check failed on the turned slice, as it must"

# ---------------------------------------------------------------------------
# Loads and GDS layers
# ---------------------------------------------------------------------------
# Every cell of a routed level drives a load, and each level's GDS holds
# only the kit's layers.
CELL_LEFS   = $(filter-out $(KIT_DIR)/lef/asap7_tech%,$(KIT_LEFS))
CHECK_LOADS = python3 scripts/check_loads.py
CHECK_GDS   = python3 scripts/check_gds_layers.py --layers $(KIT_DIR)/KLayout/asap7.lyp

.PHONY: check-loads check-loads-fails check-gds-layers check-gds-layers-fails
check-loads: $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb $(SLICE_VIEWS)
	$(CHECK_LOADS) --level $(SLICE) --netlist $(SLICE_DIR)/6_final.v --lef $(CELL_LEFS)
	$(CHECK_LOADS) --level $(TOP) --netlist $(TOP_DIR)/6_final.v --lef $(CELL_LEFS) $(SLICE_DIR)/$(SLICE).lef

check-gds-layers: $(SLICE_DIR)/6_final.gds $(TOP_DIR)/6_final.gds
	$(CHECK_GDS) $^

# Each check must fail on a bad input: a buffer whose output is left open,
# a shape on a layer that the kit does not have.
check-loads-fails: $(SLICE_DIR)/6_final.odb
	@mkdir -p $(SLICE_DIR)/cases
	python3 tests/cases/output_open.py $(SLICE_DIR)/6_final.v $(SLICE_DIR)/cases/output_open.v
	@if $(CHECK_LOADS) --level $(SLICE) --netlist $(SLICE_DIR)/cases/output_open.v --lef $(CELL_LEFS) \
	  > $(SLICE_DIR)/cases/output_open.log; then echo "check passed a cell with its output open"; exit 1; fi
	@grep '^FAIL loads_$(SLICE): 1 cells drive no load' $(SLICE_DIR)/cases/output_open.log
	@echo "check failed on the open output, as it must"

check-gds-layers-fails: $(SLICE_DIR)/6_final.gds
	@mkdir -p $(SLICE_DIR)/cases
	python3 tests/cases/gds_foreign_layer.py $< $(SLICE_DIR)/cases/foreign_layer.gds
	@if $(CHECK_GDS) $(SLICE_DIR)/cases/foreign_layer.gds > $(SLICE_DIR)/cases/foreign_layer.log; then \
	  echo "check passed a shape on a foreign layer"; exit 1; fi
	@grep '^FAIL gds_layers: .* holds 31/0' $(SLICE_DIR)/cases/foreign_layer.log
	@echo "check failed on the foreign layer, as it must"

# ---------------------------------------------------------------------------
# Memory pins in the top's DRC
# ---------------------------------------------------------------------------
# Stands in for the top's M4 width rule, which the sign-off command flags on
# the via pads over the memories nested in the slices (see
# scripts/check_memory_markers.py); reads the markers of the top's whole run.
SIGNOFF_DIR ?= $(BUILD)/signoff
RAM_LEFS     = $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(KIT_DIR)/lef/$(ram).lef)
CHECK_MARKERS = python3 scripts/check_memory_markers.py --top-def $(TOP_DIR)/6_final.def \
                --block-def $(SLICE_DIR)/6_final.def --block $(SLICE) \
                --block-report $(SIGNOFF_DIR)/$(SLICE)/report.json --lef $(RAM_LEFS)

.PHONY: check-memory-markers check-memory-markers-fails
check-memory-markers:
	$(CHECK_MARKERS) --violations $(SIGNOFF_DIR)/$(TOP)/drc/violations.txt

# The check must fail on a bad input: one marker moved off the pins.
check-memory-markers-fails:
	@mkdir -p $(TOP_DIR)/cases
	python3 tests/cases/memory_marker_off.py $(SIGNOFF_DIR)/$(TOP)/drc/violations.txt \
	  $(TOP_DIR)/cases/violations_off.txt
	@if $(CHECK_MARKERS) --violations $(TOP_DIR)/cases/violations_off.txt > $(TOP_DIR)/cases/violations_off.log; then \
	  echo "check passed a marker off the memory pins"; exit 1; fi
	@grep '^FAIL .* lie off the memories' $(TOP_DIR)/cases/violations_off.log
	@echo "check failed on the moved marker, as it must"

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------------------
# Named targets
# ---------------------------------------------------------------------------
synth-slice:     $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
place-slice:     $(SLICE_DIR)/3_place.odb
cts-slice:       $(SLICE_DIR)/4_cts.odb
route-slice:     $(SLICE_DIR)/5_route.odb
final-slice:     $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds
abstract-slice:  $(SLICE_VIEWS)
picture-slice:   $(SLICE_DIR)/place.png

synth-top:       $(TOP_DIR)/1_synth.v
floorplan-top:   $(TOP_DIR)/2_floorplan.odb
place-top:       $(TOP_DIR)/3_place.odb
cts-top:         $(TOP_DIR)/4_cts.odb
route-top:       $(TOP_DIR)/5_route.odb
final-top:       $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
picture-top:     $(TOP_DIR)/place.png

clean-slice:
	rm -rf $(SLICE_DIR)

clean-top:
	rm -rf $(TOP_DIR)

FORCE:
