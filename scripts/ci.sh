#!/usr/bin/env bash
# Continuous-integration checks, run by `make ci` from the repository root.
set -uo pipefail

export TMPDIR=/tmp
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# tools this repository needs
for tool in verilator yosys openroad signoff python3 make; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "missing kit: PDK_ROOT must hold ihp-sg13g2"
  exit 1
fi
python3 -c "import numpy" || python3 -m pip install --quiet numpy

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $LOGS/$name.log follow)"
    tail -n 30 "$LOGS/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# The layout flow runs beside the simulations, on its own eight threads.
( make place > "$LOGS/place.log" 2>&1; echo $? > "$LOGS/place.status" ) &
flow_job=$!

step generated bash -c 'python3 scripts/gen_tables.py && python3 model/gen_cases.py && python3 scripts/gen_feed_points.py && git diff --exit-code -- rtl/pechora_tables.sv tests/cases signoff/pechora_ofdm.feed.toml'
step units make units
step signoff-rtl signoff run signoff/pechora_ofdm.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff-rtl

# release 1.1: the patched copy of the RTL, model and bench
step eco-source make eco-vectors
step signoff-rtl-1_1 signoff run signoff/pechora_ofdm_1_1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff-rtl-1_1

wait "$flow_job"
echo "== place"
if [ "$(cat "$LOGS/place.status")" = 0 ]; then
  echo "PASS place"
  passed=$((passed + 1))
  step check-floorplan make check-floorplan
  step check-floorplan-bad make check-floorplan-bad
  step check-flow-bad make check-flow-bad
  step own-checks-bad make own-checks-bad
  step early signoff run signoff/pechora_ofdm.toml --early build/flow/results/ihp-sg13g2/pechora_ofdm/base/3_place.odb --out build/ci/early
else
  echo "FAIL place (last lines of $LOGS/place.log follow)"
  tail -n 40 "$LOGS/place.log"
  failed=$((failed + 1))
  failures+=(place)
fi

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
