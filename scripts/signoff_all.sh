#!/usr/bin/env bash
# Whole sign-off of every level and every project check, side by side where they share no input; exits 1 if any failed.
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
rm -f "$out"/*.summary
start_all=$SECONDS

# CORES
# Pinned, so that runs repeat. The partitions' runs share the first part with the top's layout and the checks; the
# top's run reads their reports (its levels check and its power), so it comes after them, with most of the cores.
PARTITION_CORES=${PARTITION_CORES:-6}
TOP_CORES=${TOP_CORES:-12}
FLOW_THREADS=${FLOW_THREADS:-4}
CHECK_THREADS=${CHECK_THREADS:-2}

# One whole run of a level, with its own output folder
level_run() {
  local level=$1 cores=$2 start=$SECONDS verdict
  # shellcheck disable=SC2086
  signoff run "signoff/$level.toml" ${SIGNOFF_FLAGS:-} -j "$cores" --out "$out/$level" >"$out/$level.log" 2>&1
  verdict=$(tail -n 1 "$out/$level.log")
  echo "$level: $verdict ($((SECONDS - start)) s)" >"$out/$level.summary"
  { cat "$out/$level.log" "$out/$level.summary"; } | sed "s/^/[$level] /"
}

# One project check, by its make target
check_run() {
  local name=$1 threads=$2 start=$SECONDS
  if make --no-print-directory THREADS="$threads" "$name" >"$out/$name.log" 2>&1; then
    echo "$name: passed ($((SECONDS - start)) s)" >"$out/$name.summary"
  else
    echo "$name: failed ($((SECONDS - start)) s)" >"$out/$name.summary"
  fi
  { grep -E "^(PASS|FAIL|FIGURE)" "$out/$name.log"; cat "$out/$name.summary"; } | sed "s/^/[$name] /"
}

# PARTITIONS, TOP LAYOUT AND CHECKS
# Each partition run writes its figures to the record as it ends. The two end minutes apart, so their writes do
# not meet. Flat timing loads every level's netlist and parasitics at four corners at once, so it waits for the
# partition runs to end, or the machine runs out of memory.
level_run lane_engine "$PARTITION_CORES" &
engine=$!
level_run vl_arbiter "$PARTITION_CORES" &
arbiter=$!
(
  for name in check-loops check-loop-figures check-hold check-apb-reset check-ecc check-gating prove-engine-reset prove-enqueue-parity; do
    check_run "$name" "$CHECK_THREADS"
  done
) &
rtl_checks=$!

top_start=$SECONDS
layout=0
if make --no-print-directory THREADS="$FLOW_THREADS" wateree-views >"$out/wateree_layout.log" 2>&1; then
  echo "wateree layout: built ($((SECONDS - top_start)) s)" | tee "$out/wateree_layout.summary"
  layout=1
  (
    for name in check-slvt check-scan check-xprop report-skew equiv-final; do
      check_run "$name" "$CHECK_THREADS"
    done
    while kill -0 "$engine" 2>/dev/null || kill -0 "$arbiter" 2>/dev/null; do sleep 10; done
    check_run flat-timing "$CHECK_THREADS"
    # The hand-off is gathered once every level's views stand, then read back from the folder alone
    check_run handoff "$CHECK_THREADS"
    check_run handoff-readback "$CHECK_THREADS"
  ) &
  layout_checks=$!
else
  echo "wateree layout: failed ($((SECONDS - top_start)) s), last lines of $out/wateree_layout.log:" |
    tee "$out/wateree_layout.summary"
  tail -n 20 "$out/wateree_layout.log"
fi
wait "$engine" "$arbiter"

# TOP
[ $layout -eq 1 ] && level_run wateree "$TOP_CORES"
wait "$rtl_checks" ${layout_checks:-} 2>/dev/null

# SUMMARY
status=0
echo "SUMMARY"
for name in lane_engine vl_arbiter wateree_layout wateree check-loops check-loop-figures check-hold check-apb-reset check-ecc check-gating \
  prove-engine-reset prove-enqueue-parity \
  check-slvt check-scan check-xprop report-skew equiv-final flat-timing handoff handoff-readback; do
  if [ ! -f "$out/$name.summary" ]; then
    echo "$name: not run"
    status=1
    continue
  fi
  line=$(cat "$out/$name.summary")
  case $line in
    *": SIGNOFF PASS"* | *": passed"* | *": built"*) ;;
    *) status=1 ;;
  esac
  key=${name#check-}
  if grep -q "^$key " signoff/pending 2>/dev/null; then
    line="$line, open in signoff/pending as $key"
  fi
  echo "$line"
done
echo "signoff: $([ $status -eq 0 ] && echo passed || echo failed) in $((SECONDS - start_all)) s"
exit $status
