#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step and keep its log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
  fi
}

# Expect a check to fail on its bad input
step_fails() {
  local name=$1
  shift
  step "$name" bash -c '! "$@"' _ "$@"
}

# Reference model
step model-selftest python3 model/test_model.py -v
step cases-current bash -c 'python3 model/gen_cases.py --check'

# Specification checks of each level: sources, bench, coverage, mutants
for level in qpv_lane qpv_budget pepino_qpv; do
  step "signoff-function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 4 \
    --out "build/signoff/ci_function_$level"
done

# Synthesis of every level, placement of the lane, floorplan and scan checks
step synth make synth
step place-qpv_lane make place-qpv_lane
step check-floorplan-qpv_lane make check-floorplan-qpv_lane
step_fails check-floorplan-bad-input make check-floorplan-bad

# The Vt mix must reject a lane with too many SLVT cells
step vt-mix-bad-input make vt-mix-bad

# The cell class count must reject its bad input
step cell-classes-bad-input make cell-classes-bad
step unit-cells-bad-input make unit-cells-bad

# The spare cell check must pass its good level and reject the one that lacks a module
step spare-cells-bad-input make spare-cells-bad

# Placed lane against its RTL
step equiv make equiv

# Constraints and taps of every level
step early-qpv_lane signoff run signoff/qpv_lane.toml --early build/qpv_lane/place.def --out build/signoff/ci_early_qpv_lane
step early-qpv_budget signoff run signoff/qpv_budget.toml --early build/qpv_budget/synth/qpv_budget.v \
  --out build/signoff/ci_early_qpv_budget
step early-pepino_qpv signoff run signoff/pepino_qpv.toml --early build/pepino_qpv/synth/pepino_qpv.v \
  --out build/signoff/ci_early_pepino_qpv

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
