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

# Run named steps side by side and count each as step does
# The sign-off checks of the three levels read only their own files and write their own folders, so they run
# at once, each on four threads.
steps_together() {
  local names=() pids=()
  while (($#)); do
    local name=$1 command=$2
    shift 2
    names+=("$name")
    rm -f "build/ci/$name.status"
    echo "ci: $name (started)"
    (
      start=$SECONDS
      if bash -c "$command" > "build/ci/$name.log" 2>&1; then
        echo "passed $((SECONDS - start))" > "build/ci/$name.status"
      else
        echo "failed $((SECONDS - start))" > "build/ci/$name.status"
      fi
    ) &
    pids+=($!)
  done
  wait "${pids[@]}"
  for name in "${names[@]}"; do
    read -r verdict seconds < "build/ci/$name.status" || verdict=missing
    if [[ $verdict == passed ]]; then
      passed=$((passed + 1))
      echo "ci: $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: $name FAILED in ${seconds:-?} s, last lines of build/ci/$name.log:"
      tail -n 25 "build/ci/$name.log"
    fi
  done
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
step lane-cases-current python3 model/gen_lane_cases.py --check

# Lane testbench at the lane's ports, and its bad input
step lane-bench make lane-bench
step lane-bench-bad-input make lane-bench-bad

# Flood cases at the top
step bench-floods make bench-floods

# Specification checks of each level: sources, bench, coverage, mutants
function_steps=()
for level in qpv_lane qpv_budget pepino_qpv; do
  function_steps+=("signoff-function-$level" "signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/ci_function_$level")
done
steps_together "${function_steps[@]}"

# Synthesis of every level, placement of the lane, floorplan and scan checks
step synth make synth
step place-qpv_lane make place-qpv_lane
step check-floorplan-qpv_lane make check-floorplan-qpv_lane
step_fails check-floorplan-bad-input make check-floorplan-bad

# The Vt mix must reject a lane with too many SLVT cells
step vt-mix-bad-input make vt-mix-bad

# The rail-end report must reject a rail that misses its straps under a clock buffer
step rail-ends-bad-input make rail-ends-bad

# The cell class count must reject its bad input
step cell-classes-bad-input make cell-classes-bad
step unit-cells-bad-input make unit-cells-bad

# The spare cell check must pass its good level and reject the one that lacks a module
step spare-cells-bad-input make spare-cells-bad

# Placed lane against its RTL
step equiv make equiv

# Constraints and taps of every level
steps_together \
  early-qpv_lane "signoff run signoff/qpv_lane.toml --early build/qpv_lane/place.def --out build/signoff/ci_early_qpv_lane" \
  early-qpv_budget "signoff run signoff/qpv_budget.toml --early build/qpv_budget/synth/qpv_budget.v \
    --out build/signoff/ci_early_qpv_budget" \
  early-pepino_qpv "signoff run signoff/pepino_qpv.toml --early build/pepino_qpv/synth/pepino_qpv.v \
    --out build/signoff/ci_early_pepino_qpv"

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
