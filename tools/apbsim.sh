#!/bin/sh
# tools/apbsim.sh FOLDER RTL_DIR
# Runs the APB access under core reset bench in poppy on the RTL of RTL_DIR, with the probe of
# the synchronized acknowledge bound in. Prints its error and summary lines, and passes only on
# exit 0, BENCH PASS, no error line and a summary with probe checks.
folder=$1 rtl=$2
mkdir -p "$folder"
: > "$folder/files.f"
for file in "$rtl"/*.sv rtl/sim/*.v tb/macros/*.v tests/apb/apb_reset_tb.sv tests/apb/apb_reset_probe.sv; do
    [ -s "$file" ] || { echo "FAIL apb reset: $file missing or empty"; exit 1; }
    realpath "$file" >> "$folder/files.f"
done

log="$folder/sim.log"
timeout ${APBSIM_TIMEOUT:-600} ${POPPY:-poppy} sim --threads ${THREADS:-1} --build-threads ${THREADS:-1} -f "$folder/files.f" \
    --timescale 1ns/1ps --top apb_reset_tb --seed 1 --cache "$folder/cache" +period_ns=1.176 > "$log" 2>&1
status=$?
grep -E "^(ERROR|Error|%Error|SUMMARY|BENCH)|apb reset" "$log" | head -60
failed=0
if [ $status -eq 124 ]; then
    echo "FAIL apb reset: the simulator timed out"; failed=1
elif [ $status -ne 0 ]; then
    echo "FAIL apb reset: the simulator exited with $status, see $log"; failed=1
fi
if grep -qE "^ERROR|error:" "$log"; then
    echo "FAIL apb reset: errors in $log"; failed=1
fi
grep -q "^BENCH PASS" "$log" || { echo "FAIL apb reset: no BENCH PASS line"; failed=1; }
grep -qE "^SUMMARY apb reset: [0-9]+ cases, ([0-9]+) of \1 planned checks, [1-9][0-9]* probe checks, 0 errors" "$log" || \
    { echo "FAIL apb reset: the summary does not show every planned check and the probe's"; failed=1; }
[ $failed -eq 0 ] && echo "PASS apb reset: $(grep '^SUMMARY apb reset' "$log" | sed 's/^SUMMARY apb reset: //') on $rtl"
exit $failed
