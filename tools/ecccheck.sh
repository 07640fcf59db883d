#!/bin/sh
# tools/ecccheck.sh FOLDER RTL_DIR
# Runs the errors run (seed 7) of the testbench with the store backdoor bound into the macro
# models, in poppy on the RTL of RTL_DIR, at flip shifts 0 to 3, with every context store read
# checked against the last context written. Passes only on exit 0, BENCH PASS, no ERROR line and
# four store check reports in every run.
folder=$1 rtl=$2
mkdir -p "$folder"
: > "$folder/files.f"
for file in "$rtl"/*.sv rtl/sim/*.v tb/macros/*.v tb/wateree_tb_backdoor.sv tests/ecc/store_flip_shift.sv \
            tests/ecc/ctx_store_check.sv tb/wateree_tb.sv; do
    [ -s "$file" ] || { echo "FAIL ecc: $file missing or empty"; exit 1; }
    realpath "$file" >> "$folder/files.f"
done

failed=0
for shift in 0 1 2 3; do
    log="$folder/sim_shift$shift.log"
    timeout ${ECC_TIMEOUT:-900} ${POPPY:-poppy} sim --threads ${THREADS:-4} --build-threads ${THREADS:-4} -f "$folder/files.f" \
        +incdir+tb +define+ECC_BACKDOOR --timescale 1ns/1ps --top wateree_tb --seed 7 +test=errors +seed=7 \
        +store_flip_shift=$shift > "$log" 2>&1
    status=$?
    echo "shift $shift:"
    grep -E "^(NOTE .*ECC round|NOTE context store check|BENCH)" "$log"
    if [ $status -eq 124 ]; then
        echo "FAIL ecc: the simulator timed out at shift $shift"; failed=1
    elif [ $status -ne 0 ]; then
        echo "FAIL ecc: the simulator exited with $status at shift $shift, see $log"; failed=1
    fi
    if grep -qE "^ERROR|error:" "$log"; then
        echo "FAIL ecc: errors in $log:"; grep -E "^ERROR|error:" "$log" | head -8; failed=1
    fi
    grep -q "^BENCH PASS" "$log" || { echo "FAIL ecc: no BENCH PASS line at shift $shift"; failed=1; }
    checks=$(grep -c "^NOTE context store check .*reads compared" "$log")
    [ "$checks" -eq 4 ] || { echo "FAIL ecc: $checks context store checks reported at shift $shift, expected 4"; failed=1; }
    grep -E "^NOTE context store check .* 0 reads compared" "$log" && { echo "FAIL ecc: a context store check compared no read"; failed=1; }
done
[ $failed -eq 0 ] && echo "PASS ecc: errors run with the store backdoor at four flip shifts on $rtl"
exit $failed
