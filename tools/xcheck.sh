#!/bin/sh
# tools/xcheck.sh FOLDER TOP PASSES FILES..
# Runs a four-state bench in poppy and passes only on exit 0, a DONE line, no FAIL or
# ERROR line and exactly PASSES PASS lines. poppy starts every variable at x.
folder=$1 top=$2 passes=$3
shift 3
mkdir -p "$folder"
: > "$folder/files.f"
for file in "$@"; do
    [ -s "$file" ] || { echo "FAIL xprop: $file missing or empty"; exit 1; }
    realpath "$file" >> "$folder/files.f"
done

timeout ${XCHECK_TIMEOUT:-600} ${POPPY:-poppy} sim -f "$folder/files.f" --top "$top" --seed 1 > "$folder/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|note)" "$folder/sim.log"
failed=0
if [ $status -eq 124 ]; then
    echo "FAIL xprop: the simulator timed out"; failed=1
elif [ $status -ne 0 ]; then
    echo "FAIL xprop: the simulator exited with $status, see $folder/sim.log"; failed=1
fi
grep -q "^DONE" "$folder/sim.log" || { echo "FAIL xprop: the bench did not finish"; failed=1; }
if grep -qE "^ERROR|error:" "$folder/sim.log"; then
    echo "FAIL xprop: the simulator reported errors:"; grep -E "^ERROR|error:" "$folder/sim.log" | head -5; failed=1
fi
grep -q "^FAIL" "$folder/sim.log" && failed=1
found=$(grep -c "^PASS" "$folder/sim.log")
[ "$found" -eq "$passes" ] || { echo "FAIL xprop: $found PASS lines, $passes expected"; failed=1; }
exit $failed
