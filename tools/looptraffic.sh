#!/bin/sh
# tools/looptraffic.sh FOLDER NAME DEPTH RTL_DIR PLUSARGS..
# One run of the lane engine's loop traffic bench in poppy at PREFETCH_DEPTH DEPTH, on the lane
# engine's RTL in RTL_DIR, its log in FOLDER/NAME.log. Exits with poppy's status, or 124 when the
# run was stopped at LOOPTRAFFIC_TIMEOUT seconds. The engine starts from a random two-state
# state drawn from SEED (default 1), which its reset must clear: from all-unknown registers the
# offer arithmetic's immediate assertion fails at time 0, before any reset.
folder=$1 name=$2 depth=$3 rtl=$4
shift 4
mkdir -p "$folder/cache/$name"
files="$folder/$name.f"
: > "$files.new"
for file in le_ctx_store le_event_pulse le_intake le_lane le_offer le_ptr_store le_writeback regfile_128x64 \
            secded_16_11_decode secded_16_11_encode secded_64_57_decode secded_64_57_encode sram_sp_256x64 lane_engine; do
    [ -s "$rtl/$file.sv" ] || { echo "FAIL loop traffic: $rtl/$file.sv missing or empty" > "$folder/$name.log"; exit 2; }
    realpath "$rtl/$file.sv" >> "$files.new"
done
for file in rtl/sim/ICGx1_ASAP7_75t_R.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v tests/loops/le_loop_traffic_tb.sv; do
    [ -s "$file" ] || { echo "FAIL loop traffic: $file missing or empty" > "$folder/$name.log"; exit 2; }
    realpath "$file" >> "$files.new"
done
mv "$files.new" "$files"

timeout ${LOOPTRAFFIC_TIMEOUT:-1800} ${POPPY:-poppy} sim -f "$files" --timescale 1ns/1ps --top le_loop_traffic_tb \
    -G PREFETCH_DEPTH=$depth --two-state=random:${SEED:-1} --two-state-module lane_engine --seed 1 --threads ${THREADS:-1} --build-threads ${THREADS:-1} \
    --cache "$folder/cache/$name" "$@" > "$folder/$name.log" 2>&1
