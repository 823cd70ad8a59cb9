# handloom: RTL to GDS and sign-off. Results go under build/.
SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/handloom.toml
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

-include tb/bench.mk
-include flow/flow.mk
-include formal/model.mk
-include scripts/own/own.mk
-include eco/eco.mk

.PHONY: all ci lock signoff signoff-run handoff cases models clean

all: signoff handoff

# Full sign-off: every result from a clean checkout to GDS, then the command and our own checks.
# Both always run, and the target fails if either fails.
signoff: gds layout-image
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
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
