#!/bin/sh
# tools/ecccheck.sh FOLDER RTL_DIR
# Runs the errors run (seed 7) of the testbench with the store backdoor bound into the macro
# models, in poppy on the RTL of RTL_DIR. Passes only on exit 0, BENCH PASS and no ERROR line.
folder=$1 rtl=$2
mkdir -p "$folder"
: > "$folder/files.f"
for file in "$rtl"/*.sv rtl/sim/*.v tb/macros/*.v tb/wateree_tb_backdoor.sv tb/wateree_tb.sv; do
    [ -s "$file" ] || { echo "FAIL ecc: $file missing or empty"; exit 1; }
    realpath "$file" >> "$folder/files.f"
done

timeout ${ECC_TIMEOUT:-900} ${POPPY:-poppy} sim --threads ${THREADS:-4} --build-threads ${THREADS:-4} -f "$folder/files.f" +incdir+tb +define+ECC_BACKDOOR \
    --timescale 1ns/1ps --top wateree_tb --seed 7 +test=errors +seed=7 > "$folder/sim.log" 2>&1
status=$?
grep -E "^(NOTE .*ECC round|BENCH)" "$folder/sim.log"
failed=0
if [ $status -eq 124 ]; then
    echo "FAIL ecc: the simulator timed out"; failed=1
elif [ $status -ne 0 ]; then
    echo "FAIL ecc: the simulator exited with $status, see $folder/sim.log"; failed=1
fi
if grep -qE "^ERROR|error:" "$folder/sim.log"; then
    echo "FAIL ecc: errors in $folder/sim.log:"; grep -E "^ERROR|error:" "$folder/sim.log" | head -8; failed=1
fi
grep -q "^BENCH PASS" "$folder/sim.log" || { echo "FAIL ecc: no BENCH PASS line"; failed=1; }
[ $failed -eq 0 ] && echo "PASS ecc: errors run with the store backdoor on $rtl"
exit $failed
