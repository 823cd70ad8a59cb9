# ECO revision with the stricter framing rule. The frozen sources stay as they are, and
# the patch is applied to a copy of them under build/eco/src.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/handloom_eco.patch
ECO_DESIGN := eco/design_eco.json
ECO_BASE_FILES := $(shell jq -r '.files[], .bench.files[]' design.json)

.PHONY: eco-src eco-design eco-bench eco-cases

# patched copy
# A hunk that needs fuzz fails here, so the patch must be renewed whenever a frozen file moves.
$(ECO_SRC)/.stamp: $(ECO_PATCH) $(ECO_BASE_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE_FILES) $(ECO_SRC)
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/.stamp

# design of the ECO revision
eco-design: eco-src
	@base=$$(jq -r '.files[] | "$(ECO_SRC)/" + .' design.json); \
	if [ "$$base" != "$$(jq -r '.files[]' $(ECO_DESIGN))" ]; then \
	  echo "$(ECO_DESIGN): its RTL files are not those of design.json under $(ECO_SRC)"; exit 1; \
	fi
	@for file in $$(jq -r '.files[], .bench.files[]' $(ECO_DESIGN)); do \
	  [ -f $$file ] || { echo "$(ECO_DESIGN): $$file is missing"; exit 1; }; \
	done

# vectors of the ECO revision
eco-cases:
	python3 tests/gen_cases.py --revision eco

# bench
ECO_BENCH := $(ECO_BUILD)/bench
ECO_BENCH_BIN := $(ECO_BENCH)/obj/Vhandloom_tb
ECO_BENCH_DESIGN ?= $(ECO_DESIGN)
ECO_PERIOD := $(shell jq -r '.clocks[0].period_ns' $(ECO_DESIGN))

$(ECO_BUILD)/models/.stamp: scripts/sim_models.sh
	sh scripts/sim_models.sh $(ECO_BUILD)/models
	touch $@

$(ECO_BENCH_BIN): $(ECO_SRC)/.stamp $(ECO_BUILD)/models/.stamp
	mkdir -p $(ECO_BENCH)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module handloom_tb -Mdir $(ECO_BENCH)/obj -o Vhandloom_tb -I$(ECO_SRC)/tb \
	  $(ECO_BUILD)/models/*.v $(shell jq -r '.files[], .bench.files[]' $(ECO_DESIGN))

# Every run of the ECO design. ECO_BENCH_DESIGN=design.json runs the base list on the
# ECO revision instead.
eco-bench: eco-design $(ECO_BENCH_BIN)
	@failed=0; jq -r '.bench.plusargs[]' $(ECO_BENCH_DESIGN) > $(ECO_BENCH)/runs.txt; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(ECO_BENCH_BIN) $$arguments +period_ns=$(ECO_PERIOD) > $(ECO_BENCH)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(ECO_BENCH)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_BENCH)/$$name.log; then \
	    printf '%-28s pass  %6.2f s\n' $$name $$seconds; \
	  else \
	    printf '%-28s FAIL  %6.2f s  %s\n' $$name $$seconds "$$last"; failed=1; \
	  fi; \
	done < $(ECO_BENCH)/runs.txt; exit $$failed
include eco/eco_flow.mk
