#!/bin/sh
# tools/gatingsim.sh FOLDER NAME RTL_DIR PLUSARGS..
# One run of the testbench in poppy on the RTL of RTL_DIR, with the clock gate checks of
# tests/gating bound into the SRAM wrappers, its log in FOLDER/NAME.log. Exits with poppy's
# status, 124 when the run was stopped at GATINGSIM_TIMEOUT seconds, or 2 for a missing file.
folder=$1 name=$2 rtl=$3
shift 3
mkdir -p "$folder/cache"
: > "$folder/$name.f"
for file in "$rtl"/*.sv "$rtl"/sim/*.v tb/macros/*.v tb/wateree_tb.sv tests/gating/*.sv; do
    [ -s "$file" ] || { echo "FAIL gating: $file missing or empty"; exit 2; }
    realpath "$file" >> "$folder/$name.f"
done

timeout ${GATINGSIM_TIMEOUT:-300} ${POPPY:-poppy} sim --threads ${THREADS:-1} --build-threads ${THREADS:-1} -f "$folder/$name.f" +incdir+tb \
    --timescale 1ns/1ps --top wateree_tb --seed 1 --cache "$folder/cache" "$@" > "$folder/$name.log" 2>&1
