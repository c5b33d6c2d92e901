#!/usr/bin/env bash
# Full rebuild and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff_all
passed=0
failed=0
failures=()
lock=build/signoff.lock

# Run one named step and keep its log
step() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 20 "$log"
  fi
}

# Build the partitions to GDS with their views, then the top
step synth make synth
for level in qpv_lane qpv_budget; do
  step "layout-$level" make "gds-$level" "abstract-$level"
done
step synth-top-views make synth-pepino_qpv
step layout-pepino_qpv make gds-pepino_qpv bump-sources picture-pepino_qpv

# Write the pin order tables, which each sign-off holds equal to the committed ones in doc/pins
step pin-order make pin-order

# Check every level's spare modules, their mix and their reach
step spare-cells make spare-cells

# Whole sign-off runs, one at a time, partitions before the top
# SIGNOFF_ARGS=--record renews runs/signoff.csv from these runs, after a change that moves the figures.
for level in qpv_lane qpv_budget pepino_qpv; do
  step "signoff-$level" flock "$lock" signoff run "signoff/$level.toml" -j 8 --out "build/signoff/$level" ${SIGNOFF_ARGS:-}
done

# Own checks of what the sign-off command does not measure
step check-floorplan-qpv_lane make check-floorplan-qpv_lane
step check-layout make check-top
step flat-timing make flat-timing
step clock-levels make clock-levels
step reset-xcheck make reset-xcheck
step rail-ends make rail-ends
for level in qpv_lane qpv_budget pepino_qpv; do
  step "scan-shift-$level" make "scan-shift-$level"
done

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
