# Own sign-off checks: the specification's targets that the signoff command does not measure

OWN_BUILD := build/own
OWN_BAD := tests/cases/own_bad
FLOW_BUILD ?= build/flow
OPENROAD ?= openroad
OWN_OPENROAD = $(OPENROAD) -exit -no_init -threads 2
OWN_QUIET := grep -v "^\[INFO ORD-0030\|^\[WARNING\|^OpenROAD\|^Features\|^This program\|^Components\|^  \S*_ASAP7_75t_"

# targets
OWN_SLVT_PCT := 32
OWN_UTILIZATION := 52
OWN_UTILIZATION_MARGIN := 1
OWN_ASPECT := 1.5
OWN_ASPECT_TOLERANCE := 0.02
OWN_CLOCK_INSERTION_PS := 350
OWN_CLOCK_SKEW_PS := 80
OWN_SCAN_CHAINS := 32
OWN_SHIFT_PERIOD_NS := 10
export OWN_UTILIZATION OWN_UTILIZATION_MARGIN OWN_ASPECT OWN_ASPECT_TOLERANCE OWN_CLOCK_INSERTION_PS OWN_CLOCK_SKEW_PS

# inputs
OWN_MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
OWN_SCAN_ODB ?= $(FLOW_BUILD)/scan.odb
OWN_PLACE_ODB ?= $(FLOW_BUILD)/place.odb
OWN_FINAL_ODB ?= $(FLOW_BUILD)/final.odb
OWN_SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD)/final.v $(FLOW_BUILD)/place.v) $(FLOW_BUILD)/final.v)
OWN_SIGNOFF_PARASITICS ?= build/signoff/handloom/parasitics
OWN_FLOW_SPEF ?= $(FLOW_BUILD)/final.spef
# the sign-off extraction of a corner (SS.spef, FF.spef), or the flow's where sign-off has not run;
# the clock-tree check prints which one it reads
own_spef = $(firstword $(wildcard $(OWN_SIGNOFF_PARASITICS)/$(1).spef) $(OWN_FLOW_SPEF))

OWN_CHECKS := own-xcheck own-slvt own-utilization own-clock-tree own-scan

.PHONY: own-checks own-bad $(OWN_CHECKS)

# Every check runs even after a failure, and the last line names the failures.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# four-state reset check on the synthesized netlist
own-xcheck:
	XCHECK_OUT=$(OWN_BUILD)/xcheck scripts/own/xcheck.sh --netlist $(FLOW_BUILD)/synth.v

# SLVT share of the final layout
own-slvt:
	python3 scripts/own/slvt_share.py $(OWN_FINAL_ODB) --limit $(OWN_SLVT_PCT)

# Utilization and shape are decided once the scan flops are in, which is what the floorplan sized
# the core for; placement is only reported.
own-utilization:
	UTILIZATION_ODB=$(OWN_PLACE_ODB) UTILIZATION_ROLE=report $(OWN_OPENROAD) scripts/own/utilization.tcl
	UTILIZATION_ODB=$(OWN_SCAN_ODB) UTILIZATION_ROLE=decide $(OWN_OPENROAD) scripts/own/utilization.tcl

# One session per corner and mode, because several corners in one session mix the clock latencies.
own-clock-tree:
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    spef=$$([ $$corner = slow ] && echo "$(call own_spef,SS)" || echo "$(call own_spef,FF)"); \
	    echo "own-clock-tree: $$corner $$mode reads $$spef"; \
	    CLOCK_ODB=$(OWN_FINAL_ODB) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	    CLOCK_SDC=constraints/handloom_$$mode.sdc CLOCK_MACROS="$(OWN_MACROS)" CLOCK_NAME=clk \
	    CLOCK_LATENCY_CHECK=$$([ $$mode = func ] && echo 1 || echo 0) \
	    $(OWN_OPENROAD) -log $(OWN_BUILD)/clock_tree_$${corner}_$$mode.log scripts/own/clock_tree.tcl \
	      > /dev/null 2>&1; \
	    result=$$?; \
	    $(OWN_QUIET) $(OWN_BUILD)/clock_tree_$${corner}_$$mode.log; \
	    [ $$result -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

# scan shift through every chain of the stitched netlist
own-scan:
	python3 scripts/own/scan_shift.py $(OWN_SCAN_NETLIST) --top handloom --chains $(OWN_SCAN_CHAINS) \
	  --period $(OWN_SHIFT_PERIOD_NS) --out $(OWN_BUILD)/scan

# Each check must miss its target (exit 1) on its bad input; an exit of 2 means it could not run.
expect_miss = status=0; $(1) || status=$$?; \
	if [ -n "$(3)" ]; then $(OWN_QUIET) $(3); fi; \
	if [ $$status -ne 1 ]; then echo "own-bad: $(2) gave exit $$status, not a miss"; exit 1; fi; \
	echo "own-bad: $(2) missed its target as it should"

own-bad:
	@mkdir -p $(OWN_BUILD)/bad
	@$(call expect_miss,scripts/own/xcheck.sh $(OWN_BAD)/xcheck_resetless.sv rtl/hl_reset_sync.sv,four-state reset check)
	@$(call expect_miss,python3 scripts/own/slvt_share.py $(OWN_BAD)/slvt_heavy.v --limit $(OWN_SLVT_PCT),SLVT share)
	@$(call expect_miss,python3 scripts/own/scan_shift.py $(OWN_BAD)/scan_broken_chain.v --chains 2 \
	  --out $(OWN_BUILD)/bad/scan_broken_chain,scan trace)
	@$(call expect_miss,python3 scripts/own/scan_shift.py $(OWN_BAD)/scan_enable_tied.v --chains 2 \
	  --out $(OWN_BUILD)/bad/scan_enable_tied,scan simulation)
	STANDIN_OUT=$(OWN_BUILD)/bad/tall STANDIN_NETLIST=$(OWN_BAD)/clock_chain.v STANDIN_TOP=clock_chain \
	  STANDIN_SDC=$(OWN_BAD)/clock_chain.sdc STANDIN_FLOORPLAN=$(OWN_BAD)/utilization_tall.tcl \
	  STANDIN_CTS=0 STANDIN_STOP=floorplan \
	  $(OWN_OPENROAD) -log $(OWN_BUILD)/bad/tall.log scripts/own/standin.tcl > /dev/null
	@$(call expect_miss,UTILIZATION_ODB=$(OWN_BUILD)/bad/tall/floorplan.odb UTILIZATION_ROLE=decide \
	  $(OWN_OPENROAD) -log $(OWN_BUILD)/bad/utilization.log scripts/own/utilization.tcl > /dev/null,utilization,\
	  $(OWN_BUILD)/bad/utilization.log)
	STANDIN_OUT=$(OWN_BUILD)/bad/clock_chain STANDIN_NETLIST=$(OWN_BAD)/clock_chain.v STANDIN_TOP=clock_chain \
	  STANDIN_SDC=$(OWN_BAD)/clock_chain.sdc STANDIN_FLOORPLAN= STANDIN_CTS=0 STANDIN_STOP=route \
	  $(OWN_OPENROAD) -log $(OWN_BUILD)/bad/clock_chain.log scripts/own/standin.tcl > /dev/null
	@$(call expect_miss,CLOCK_ODB=$(OWN_BUILD)/bad/clock_chain/final.odb \
	  CLOCK_SPEF=$(OWN_BUILD)/bad/clock_chain/final.spef CLOCK_CORNER=slow CLOCK_MODE=func \
	  CLOCK_SDC=$(OWN_BAD)/clock_chain.sdc CLOCK_MACROS= CLOCK_NAME=clk CLOCK_LATENCY_CHECK=1 \
	  $(OWN_OPENROAD) -log $(OWN_BUILD)/bad/clock_tree.log scripts/own/clock_tree.tcl > /dev/null,clock tree,\
	  $(OWN_BUILD)/bad/clock_tree.log)
