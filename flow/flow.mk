# Physical flow: synthesis through detailed placement, one script per stage.
# Each stage reruns when the content of its scripts, constraints, settings or
# input changes; touching a file alone does not.

include flow/config.mk

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
OPENROAD ?= openroad
YOSYS ?= yosys
SDC_FILES := constraints/handloom_func.sdc constraints/handloom_shift.sdc constraints/common.tcl

export PLATFORM_DIR FLOW_BUILD FLOW_THREADS RTL_FILES
export SYNTH_VT SYNTH_CORNER SYNTH_PERIOD_PS SYNTH_DONT_USE
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_ROWS SCAN_FLOP_FROM SCAN_FLOP_TO
export MACRO_HALO MACRO_STACK_GAP CONTEXT_CHANNEL LANE_CHANNEL PAIR_GAP CHANNEL_MOUTH_DEPTH
export TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL RING_PIN_SPAN SCAN_PIN_SPAN
export PDN_STRAP_PITCH PDN_MESH_PITCH
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_WIRE_LAYER
export SCAN_CHAINS SCAN_MAX_CHAIN SCAN_SYNC_FIRST_STAGE
export UTIL_BELOW UTIL_ABOVE

# A stage's digest holds the checksums of its inputs and its settings. It is
# rewritten only when they change, so make sees a new time stamp only then.
define digest
	@mkdir -p $(FLOW_BUILD)/reports
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn scan global-place stitch place place-report early check-floorplan check-floorplan-bad flow-clean FORCE
FORCE:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
scan: $(FLOW_BUILD)/scan.odb
global-place: $(FLOW_BUILD)/global_place.odb
stitch: $(FLOW_BUILD)/stitch.odb
place: $(FLOW_BUILD)/place.odb place-report

# synthesis
$(FLOW_BUILD)/synth.sum: FORCE
	$(call digest,flow/synth.tcl design.json $(RTL_FILES),$(SYNTH_VT) $(SYNTH_CORNER) $(SYNTH_PERIOD_PS) $(SYNTH_DONT_USE))
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.sum
	$(YOSYS) -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl

# floorplan
$(FLOW_BUILD)/floorplan.sum: FORCE
	$(call digest,flow/floorplan.tcl flow/platform.tcl,$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN_ROWS) $(SCAN_FLOP_FROM) $(SCAN_FLOP_TO) $(MACRO_HALO) $(MACRO_STACK_GAP) $(CONTEXT_CHANNEL) $(LANE_CHANNEL) $(PAIR_GAP) $(CHANNEL_MOUTH_DEPTH) $(TAP_DISTANCE) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) $(RING_PIN_SPAN) $(SCAN_PIN_SPAN))
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sum $(FLOW_BUILD)/synth.v
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

# power grid
$(FLOW_BUILD)/pdn.sum: FORCE
	$(call digest,flow/pdn.tcl flow/platform.tcl,$(PDN_STRAP_PITCH) $(PDN_MESH_PITCH))
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.sum $(FLOW_BUILD)/floorplan.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

# scan flop swap
$(FLOW_BUILD)/scan.sum: FORCE
	$(call digest,flow/scan_swap.tcl flow/platform.tcl,$(SCAN_FLOP_FROM) $(SCAN_FLOP_TO))
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.sum $(FLOW_BUILD)/pdn.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/scan.log flow/scan_swap.tcl

# global placement
$(FLOW_BUILD)/global_place.sum: FORCE
	$(call digest,flow/global_place.tcl flow/platform.tcl $(SDC_FILES),$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_WIRE_LAYER))
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.sum $(FLOW_BUILD)/scan.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/global_place.log flow/global_place.tcl

# scan stitching
$(FLOW_BUILD)/stitch.sum: FORCE
	$(call digest,flow/scan_stitch.tcl flow/platform.tcl,$(SCAN_CHAINS) $(SCAN_MAX_CHAIN) $(SCAN_SYNC_FIRST_STAGE))
$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/stitch.sum $(FLOW_BUILD)/global_place.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/stitch.log flow/scan_stitch.tcl

# detailed placement and repair
$(FLOW_BUILD)/place.sum: FORCE
	$(call digest,flow/detail_place.tcl flow/platform.tcl $(SDC_FILES),$(MAX_ROUTING_LAYER))
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.sum $(FLOW_BUILD)/stitch.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/place.log flow/detail_place.tcl

# timing after placement, slow corner, both modes
place-report: $(FLOW_BUILD)/reports/place_func.txt $(FLOW_BUILD)/reports/place_shift.txt
$(FLOW_BUILD)/reports/place_%.txt: $(FLOW_BUILD)/place.odb flow/report_timing.tcl $(SDC_FILES)
	MODE=$* $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/report_$*.log flow/report_timing.tcl

early: $(FLOW_BUILD)/place.odb
	signoff run signoff/handloom.toml --early $(FLOW_BUILD)/place.odb

# floorplan and scan rules on the placed design, and once on a bad case that must fail
check-floorplan: $(FLOW_BUILD)/place.odb check-floorplan-bad
	CHECK_DB=$(FLOW_BUILD)/place.odb CHECK_SETTINGS=flow/config.mk \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

check-floorplan-bad:
	@if CHECK_DB=tests/cases/floorplan_bad/placed.def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.mk \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed the bad case"; exit 1; \
	else echo "check_floorplan rejected the bad case, as it must"; fi

flow-clean:
	rm -rf $(FLOW_BUILD)
