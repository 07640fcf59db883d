#!/bin/sh
# tools/benchsim.sh FOLDER RTL_DIR PLUSARGS..
# Runs one entry of the sign-off testbench in poppy, without the loop monitors, on the RTL of
# RTL_DIR. Prints its ERROR and BENCH lines, and passes only on exit 0, a BENCH PASS line and
# no error line.
folder=$1 rtl=$2
shift 2
mkdir -p "$folder"
: > "$folder/files.f"
for file in "$rtl"/*.sv rtl/sim/*.v tb/macros/*.v tb/wateree_tb.sv; do
    [ -s "$file" ] || { echo "FAIL bench: $file missing or empty"; exit 1; }
    realpath "$file" >> "$folder/files.f"
done

timeout ${BENCHSIM_TIMEOUT:-300} ${POPPY:-poppy} sim --threads ${THREADS:-1} --build-threads ${THREADS:-1} -f "$folder/files.f" +incdir+tb \
    --timescale 1ns/1ps --top wateree_tb --seed 1 --cache "$folder/cache" "$@" > "$folder/sim.log" 2>&1
status=$?
grep -E "^(ERROR|BENCH)" "$folder/sim.log"
failed=0
if [ $status -eq 124 ]; then
    echo "FAIL bench: the simulator timed out"; failed=1
elif [ $status -ne 0 ]; then
    echo "FAIL bench: the simulator exited with $status, see $folder/sim.log"; failed=1
fi
if grep -qE "^ERROR|error:" "$folder/sim.log"; then
    echo "FAIL bench: errors in $folder/sim.log"; failed=1
fi
grep -q "^BENCH PASS" "$folder/sim.log" || { echo "FAIL bench: no BENCH PASS line"; failed=1; }
[ $failed -eq 0 ] && echo "PASS bench: $* on $rtl"
exit $failed
