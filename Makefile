# handloom: RTL to GDS and sign-off. Results go under build/.
SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/handloom.toml
SIGNOFF_ECO_CONFIG := signoff/handloom_eco.toml
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

-include tb/bench.mk
-include flow/flow.mk
-include formal/model.mk
-include scripts/own/own.mk
-include scripts/own/rate.mk
-include eco/eco.mk

.PHONY: all ci lock signoff signoff-run handoff cases models clean

all: signoff handoff

# Full sign-off of both revisions: the base from a clean checkout to GDS; then, side by side,
# the command and our own checks on the base, and the functional ECO on the routed base
# (eco-signoff, eco/eco_flow.mk) with its move check, the command and our own checks. The ECO
# reads only the base's layout, so the two need not wait for each other; the whole run took
# 4 h 02 min at 12 threads in run release-3, the ECO half 2 h 29 min of it. The ECO's output goes to
# build/eco/signoff.log and is shown at the end. Every part runs even after a failure, and the
# target fails if any part fails.
signoff: gds layout-image
	@status=0; mkdir -p build/eco; \
	$(MAKE) --no-print-directory eco-signoff > build/eco/signoff.log 2>&1 & eco=$$!; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$eco || status=1; \
	echo "---- functional ECO (build/eco/signoff.log) ----"; cat build/eco/signoff.log; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG)

models:
	sh scripts/sim_models.sh build/models

cases:
	python3 tests/gen_cases.py

# CI: lock, design, bench and mutants; the flow through placement; early sign-off; floorplan rules
ci:
	scripts/ci.sh

lock:
	signoff lock

clean:
	rm -rf build/*
