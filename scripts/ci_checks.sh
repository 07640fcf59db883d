#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count of passed and failed steps.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# FUNCTION
groups=lock,design,bench,coverage,mutants
for level in wateree lane_engine vl_arbiter; do
  step "function_$level" signoff run "signoff/$level.toml" --only "$groups"
done
step reference_model python3 -m pytest -q model

# FLOW AND EQUIVALENCE
step flow_lane_engine make ci-flow
step equivalence_lane_engine make ci-equiv

# EARLY SIGN-OFF
for level in wateree lane_engine vl_arbiter; do
  step "early_$level" make "early-$level"
done

# FLOORPLAN AND SCAN TARGETS
step floorplan_check make check-floorplan
step floorplan_check_negative make check-floorplan-negative

echo "CI steps: ${failures[*]:-none} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
