#!/bin/sh
# Lint hl_dispatch and run its unit testbench: sh tests/unit/dispatch.sh [test[:seed] ...]
# LANES (default 3) sets the lane count, DISPATCH_BUILD the build folder.
set -e
cd "$(dirname "$0")/../.."
lanes=${LANES:-3}
out=${DISPATCH_BUILD:-build/dispatch}/lanes$lanes
mkdir -p "$out"
sh scripts/sim_models.sh "$out/models"

# ingress_tlast is accepted and ignored by design
cat > "$out/lint.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*hl_dispatch.sv" -match "*ingress_tlast*"
lint_off -rule UNUSEDPARAM -file "*hl_pkg.sv"
lint_off -file "*/models/*"
VLT

rtl="rtl/hl_pkg.sv rtl/hl_clock_gate.sv $out/models/ICGx1_ASAP7_75t_L.v rtl/hl_dispatch.sv"
verilator --lint-only -Wall -GLANES="$lanes" "$out/lint.vlt" $rtl --top-module hl_dispatch
echo "LINT PASS"

verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -GLANES="$lanes" \
  --top-module dispatch_tb --Mdir "$out/obj" -o dispatch_tb \
  $rtl tests/unit/dispatch_tb.sv > "$out/build.log"

# runs, with extra plusargs such as +debug taken from PLUSARGS
status=0
for run in ${*:-workload random flush race_bind race_place writeback_burst}; do
  test=${run%%:*}
  seed=1
  case "$run" in *:*) seed=${run#*:} ;; esac
  "$out/obj/dispatch_tb" +test="$test" +seed="$seed" $PLUSARGS | tee "$out/$test.$seed.log"
  grep -q "DISPATCH PASS" "$out/$test.$seed.log" || status=1
done
exit $status
