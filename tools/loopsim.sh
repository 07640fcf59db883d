#!/bin/sh
# tools/loopsim.sh FOLDER NAME FILES_F PLUSARGS..
# One run of the testbench with the loop monitors in poppy, its log in FOLDER/NAME.log.
# Exits with poppy's status, or 124 when the run was stopped at LOOPSIM_TIMEOUT seconds.
folder=$1 name=$2 files=$3
shift 3
mkdir -p "$folder/cache"
timeout ${LOOPSIM_TIMEOUT:-300} ${POPPY:-poppy} sim -f "$files" +incdir+tb -D LOOP_MONITORS --timescale 1ns/1ps \
    --top wateree_tb --seed 1 --threads ${THREADS:-1} --build-threads ${THREADS:-1} --cache "$folder/cache" "$@" > "$folder/$name.log" 2>&1
