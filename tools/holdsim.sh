#!/bin/sh
# tools/holdsim.sh FOLDER RTL_DIR DEPTH PLUSARGS..
# Runs the lane engine's hold bench in poppy at prefetch depth DEPTH on the RTL of RTL_DIR.
# Prints its ERROR, BENCH and check count lines, and passes only on exit 0, a BENCH PASS line
# and no error line.
folder=$1 rtl=$2 depth=$3
shift 3
mkdir -p "$folder"
: > "$folder/files.f"
for file in "$rtl"/lane_engine.sv "$rtl"/le_*.sv "$rtl"/regfile_128x64.sv "$rtl"/secded_*.sv "$rtl"/sram_sp_256x64.sv \
            rtl/sim/*.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v tests/lanes/le_hold_tb.sv; do
    [ -s "$file" ] || { echo "FAIL hold: $file missing or empty"; exit 1; }
    realpath "$file" >> "$folder/files.f"
done

timeout ${HOLDSIM_TIMEOUT:-300} ${POPPY:-poppy} sim --threads ${THREADS:-1} --build-threads ${THREADS:-1} -f "$folder/files.f" \
    +define+HOLD_DEPTH=$depth --timescale 1ns/1ps --top le_hold_tb --seed 1 --cache "$folder/cache" "$@" > "$folder/sim.log" 2>&1
status=$?
grep -E "^(ERROR|BENCH|NOTE [0-9]+ checks)" "$folder/sim.log"
failed=0
if [ $status -eq 124 ]; then
    echo "FAIL hold: the simulator timed out"; failed=1
elif [ $status -ne 0 ]; then
    echo "FAIL hold: the simulator exited with $status, see $folder/sim.log"; failed=1
fi
if grep -qE "^ERROR|error:" "$folder/sim.log"; then
    echo "FAIL hold: errors in $folder/sim.log"; failed=1
fi
grep -q "^BENCH PASS" "$folder/sim.log" || { echo "FAIL hold: no BENCH PASS line"; failed=1; }
[ $failed -eq 0 ] && echo "PASS hold: depth $depth $* on $rtl"
exit $failed
