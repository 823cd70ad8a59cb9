# Top-level testbench under Verilator. The runs are the bench plusargs in design.json.

BENCH_DIR := build/bench
BENCH_DESIGN ?= design.json
BENCH_BIN := $(BENCH_DIR)/obj/Vhandloom_tb
BENCH_RTL := $(shell jq -r '.files[]' design.json)
BENCH_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
TEST ?= workload

$(BENCH_DIR)/models/.stamp: scripts/sim_models.sh
	sh scripts/sim_models.sh $(BENCH_DIR)/models
	touch $@

$(BENCH_BIN): $(BENCH_RTL) tb/handloom_tb.sv $(BENCH_DIR)/models/.stamp
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module handloom_tb -Mdir $(BENCH_DIR)/obj -o Vhandloom_tb \
	  $(BENCH_DIR)/models/*.v $(BENCH_RTL) tb/handloom_tb.sv

# A run passes when its last line, ahead of Verilator's own report (lines that start
# with "- "), is BENCH PASS.
bench: $(BENCH_BIN)
	@failed=0; jq -r '.bench.plusargs[]' $(BENCH_DESIGN) > $(BENCH_DIR)/runs.txt; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$arguments +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    printf '%-28s pass  %6.2f s\n' $$name $$seconds; \
	  else \
	    printf '%-28s FAIL  %6.2f s  %s\n' $$name $$seconds "$$last"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# One run by name, with the extra plusargs that design.json gives it
bench-one: $(BENCH_BIN)
	@arguments=$$(jq -r '.bench.plusargs[]' $(BENCH_DESIGN) | grep -- '+test=$(TEST)\( \|$$\)' | head -n 1); \
	[ -n "$$arguments" ] || arguments=+test=$(TEST); \
	echo "$(BENCH_BIN) $$arguments +period_ns=$(BENCH_PERIOD)"; \
	$(BENCH_BIN) $$arguments +period_ns=$(BENCH_PERIOD)

.PHONY: bench bench-one
