#!/usr/bin/env bash
# Runs the CI steps in four parallel lanes of pinned cores, keeps going after a failure, and ends with the count of passed and failed steps.
set -uo pipefail

cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
CI_CORES=${CI_CORES:-4}

# Each step leaves its log and its exit status in build/ci, and prints one line as it ends.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo 0 >"build/ci/$name.status"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo 1 >"build/ci/$name.status"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed "s/^/    $name: /"
  fi
}

# FUNCTION
# Each level's function groups in a lane of its own, with its own output folder.
groups=lock,design,bench,coverage,mutants
# The top's mutants take longest, so it gets two more cores.
for level in wateree lane_engine vl_arbiter; do
  cores=$CI_CORES
  [ "$level" = wateree ] && cores=$((CI_CORES + 2))
  step "function_$level" signoff run "signoff/$level.toml" --only "$groups" -j "$cores" \
    --out "build/ci/signoff_$level" &
done

# FLOW AND EQUIVALENCE
# The lane engine's flow and the arbiter's placement share no target, so they run side by side.
# The early checks and the floor plan read what both have built, and come after them.
(
  step flow_lane_engine make THREADS="$CI_CORES" ci-flow
) &
flow_lane=$!
(
  step reference_model python3 -m pytest -q model
  step early_vl_arbiter make THREADS="$CI_CORES" early-vl_arbiter
  step early_wateree make THREADS="$CI_CORES" early-wateree
) &
arbiter_lane=$!
wait "$flow_lane" "$arbiter_lane"

# One make at a time from here, since two makes that meet at a stage's stamp race on it.
step equivalence_lane_engine make THREADS="$CI_CORES" ci-equiv
step early_lane_engine make THREADS="$CI_CORES" early-lane_engine
step floorplan_check make THREADS="$CI_CORES" check-floorplan
step floorplan_check_negative make THREADS="$CI_CORES" check-floorplan-negative
wait

# SUMMARY
steps="function_wateree function_lane_engine function_vl_arbiter reference_model flow_lane_engine
  equivalence_lane_engine early_wateree early_lane_engine early_vl_arbiter floorplan_check floorplan_check_negative"
passed=0
failed=0
failures=()
for name in $steps; do
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "CI steps: ${failures[*]:-none} failed"
echo "$passed passed, $failed failed in $SECONDS s on $(nproc) cores"
[ "$failed" -eq 0 ]
