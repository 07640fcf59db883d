#!/bin/sh
# tools/probesim.sh FOLDER NAME FILES_F PLUSARGS..
# One run of the testbench in poppy with the files of FILES_F, which may bind probes into
# the design, without the loop monitors. The log goes to FOLDER/NAME.log. Exits with
# poppy's status, or 124 when the run was stopped at PROBESIM_TIMEOUT seconds.
folder=$1 name=$2 files=$3
shift 3
mkdir -p "$folder/cache"
timeout ${PROBESIM_TIMEOUT:-300} ${POPPY:-poppy} sim -f "$files" +incdir+tb --timescale 1ns/1ps \
    --top wateree_tb --seed 1 --threads ${THREADS:-1} --build-threads ${THREADS:-1} --cache "$folder/cache" "$@" > "$folder/$name.log" 2>&1
