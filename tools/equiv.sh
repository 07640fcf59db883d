#!/bin/sh
# Equivalence of a partition's or the top's netlist with its RTL.
# tools/equiv.sh TOP NETLIST HINTS_DIR FOLDER PARAMETERS -- RTL..
# FOLDER is resolved to its real path, since eqcheck refuses links; inputs go one level below.
# The RTL leaves some values open (x in unread array rows and idle fields), so an x of the
# reference may take any value, and both designs start from two clocks of the resets low.
# EQUIV_BLACKBOXES, EQUIV_CLOCKS, EQUIV_RESETS, EQUIV_CONSTANTS and EQUIV_REMOVE_PORTS set the
# top's black boxes, clocks, resets, held inputs and the ports left out (default: a partition's).
set -e
top=$1 netlist=$2 stages=$3 folder=$4 parameters=$5
shift 5
[ "$1" = "--" ] && shift
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

defines=""
for parameter in $parameters; do defines="$defines -G $parameter"; done
libs=""
for lib in $SLOW_LIBS $MACRO_LIBS; do libs="$libs --lib $lib"; done
boxes=""
for box in ${EQUIV_BLACKBOXES:-}; do boxes="$boxes --blackbox $box"; done
removed=""
for port in ${EQUIV_REMOVE_PORTS:-scan_out}; do removed="$removed --remove-port $port"; done
${GATESYN:-gatesyn} ref --top "$top" $libs $defines $boxes $removed \
    -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" "$@" > "$folder/ref.log" 2>&1

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    first=1
    for lib in $SLOW_LIBS $MACRO_LIBS; do [ $first = 1 ] || printf ", "; printf "'%s'" "$lib"; first=0; done
    echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "reset: {${EQUIV_RESETS:-rst_n: 0}}"
    echo "reset_cycles: 2"
    echo "coarse_cells: true"
    echo "clock: [${EQUIV_CLOCKS:-'clk'}]"
    [ -n "${EQUIV_BLACKBOXES:-}" ] && echo "control_rule: off"
    echo "constants: {${EQUIV_CONSTANTS:-scan_en: 0}}"
    echo "hints: ['in/stages']"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
} > "$folder/job.yaml"

cd "$folder"
${EQCHECK:-eqcheck} --config job.yaml > equiv.log 2>&1 && status=0 || status=$?
tail -5 equiv.log
case $status in
    0) echo "PASS equivalence: $top proved equal" ;;
    1) echo "FAIL equivalence: $top differs" ;;
    *) echo "FAIL equivalence: $top not decided (exit $status)" ;;
esac
exit $status
