#!/bin/sh
# Four-state reset check in Icarus; extra arguments replace the RTL of design.json
set -u
cd "$(dirname "$0")/../.."

out=${XCHECK_OUT:-build/own/xcheck}
mkdir -p "$out"

command -v iverilog >/dev/null && command -v vvp >/dev/null || {
  echo "xcheck: FAIL, iverilog or vvp is not installed"
  exit 2
}

# Icarus cannot elaborate some of the RTL's packed-array selects, so the check runs on the
# synthesized netlist with the kit's cell models, which is four-state all the same.
if [ "${1:-}" = "--netlist" ]; then
  netlist=${2:?xcheck: --netlist needs a file}
  [ -f "$netlist" ] || { echo "xcheck: FAIL, $netlist does not exist"; exit 2; }
  cells=$(python3 -c "
import re, sys
sys.path.insert(0, 'scripts/own')
import scan_shift
masters = set(re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s', open('$netlist').read(), re.M))
print(' '.join(scan_shift.cell_models(masters, '$out')))
") || { echo "xcheck: FAIL, the kit cell models could not be prepared"; exit 2; }
  sources="$netlist $cells"
elif [ $# -gt 0 ]; then
  sources="$*"
else
  sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
    echo "xcheck: FAIL, design.json cannot be read"
    exit 2
  }
fi
for file in $sources; do
  [ -f "$file" ] || { echo "xcheck: FAIL, $file does not exist"; exit 2; }
done

# macro and clock-gate models
# Icarus cannot read the path delays in the SRAM models' specify blocks, so the
# build copies lose them. Nothing else in the models changes.
models=$out/models
sh scripts/sim_models.sh "$models" || { echo "xcheck: FAIL, scripts/sim_models.sh failed"; exit 2; }
for ram in "$models"/fakeram*.v; do
  sed -i '/^ *specify/,/^ *endspecify/d' "$ram"
  if grep -q specify "$ram"; then
    echo "xcheck: FAIL, specify block left in $ram"
    exit 2
  fi
done

# The kit's own ICG model stands in when the sources are a netlist with kit cell models.
model_files=$(ls "$models"/fakeram*.v)
if ! grep -q "module ICGx1_ASAP7_75t_L" $sources; then
  model_files="$model_files $models/ICGx1_ASAP7_75t_L.v"
fi

# compile
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv $sources $model_files \
    > "$out/compile.log" 2>&1; then
  grep -v "^.*: sorry: constant selects" "$out/compile.log" | head -20
  echo "xcheck: FAIL, Icarus cannot compile the design (log in $out/compile.log)"
  exit 2
fi

# simulate
vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^xcheck:" "$out/sim.log"
verdict=$(grep "^xcheck: \(PASS\|FAIL\)" "$out/sim.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$verdict" ]; then
  echo "xcheck: FAIL, the simulation ended without a verdict (exit $status, log in $out/sim.log)"
  exit 2
fi
case "$verdict" in
  "xcheck: PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
