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
-include eco/eco.mk

.PHONY: all ci lock signoff signoff-run handoff cases models clean

all: signoff handoff

# Full sign-off of both revisions: the base from a clean checkout to GDS, the command and our
# own checks on it, then the functional ECO on the routed base (eco-signoff, eco/eco_flow.mk)
# with its move check, the command and our own checks. Every part runs even after a failure,
# and the target fails if any part fails.
signoff: gds layout-image
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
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
