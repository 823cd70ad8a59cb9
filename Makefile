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

.PHONY: all ci lock design-bench mutants early check-floorplan signoff cases models clean

all: signoff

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
