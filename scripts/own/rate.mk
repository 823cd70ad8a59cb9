# Header rate at 32 to 64 flows, at three lanes and at four. Sign-off runs the bench at the
# design's own lane count only, so this builds the testbench once for each count.

RATE_BUILD := build/own/rate
RATE_LANES := 3 4
RATE_FLOWS := 32 36 40 48 64
RATE_SEEDS := 1 2 3
RATE_END_CYCLES := 2

$(RATE_BUILD)/lanes%/Vhandloom_tb: $(BENCH_RTL) tb/handloom_tb.sv $(BENCH_DIR)/models/.stamp
	@mkdir -p $(RATE_BUILD)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module handloom_tb -Mdir $(RATE_BUILD)/lanes$* -o Vhandloom_tb -DHANDLOOM_LANES=$* \
	  $(BENCH_DIR)/models/*.v $(BENCH_RTL) tb/handloom_tb.sv > $(RATE_BUILD)/lanes$*.build.log

# A run fails below LANES bytes per cycle less RATE_END_CYCLES cycles of bytes.
own-rate: $(foreach lanes,$(RATE_LANES),$(RATE_BUILD)/lanes$(lanes)/Vhandloom_tb)
	@failed=0; \
	for lanes in $(RATE_LANES); do \
	  for flows in $(RATE_FLOWS); do \
	    for seed in $(RATE_SEEDS); do \
	      log=$(RATE_BUILD)/lanes$$lanes.flows$$flows.seed$$seed.log; \
	      $(RATE_BUILD)/lanes$$lanes/Vhandloom_tb +test=workload +flows=$$flows +seed=$$seed \
	        +end_cycles=$(RATE_END_CYCLES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	      figure=$$(sed -n 's/^FIGURE header_bytes_per_cycle_[0-9]* //p' $$log); \
	      window=$$(sed -n 's/.* window \([0-9]*\) cycles, \([0-9]*\) bytes parsed/\2 bytes in \1 cycles/p' $$log); \
	      last=$$(grep -v '^- ' $$log | tail -n 1); \
	      if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	      else verdict=FAIL; failed=1; fi; \
	      printf 'lanes %s  flows %-3s seed %s  %-6s %s  %s\n' $$lanes $$flows $$seed \
	        "$${figure:-none}" "$$window" $$verdict; \
	    done; \
	  done; \
	done; \
	if [ $$failed = 1 ]; then echo "own-rate FAIL"; exit 1; fi; echo "own-rate PASS"

.PHONY: own-rate
