#!/bin/sh
# Reads the hand-off folder back as chip integration would, in a fresh folder that
# holds nothing of the build, and fails on any mismatch with what the folder says of
# itself. The timer command (run with eval, with $script and $log set), the kit's
# Liberty of each corner and the platform's KLayout technology come from the caller.
folder=$(cd "${1:?hand-off folder}" 2>/dev/null && pwd) || { echo "FAIL readback: no folder ${1}"; exit 1; }
root=$(cd "$(dirname "$0")/.." && pwd)
: "${READBACK_TIMER:?}" "${READBACK_SLOW_LIBS:?}" "${READBACK_FAST_LIBS:?}" "${READBACK_LYT:?}" "${PYTHON_EXE:?}"
work=$(mktemp -d "${TMPDIR:-/tmp}/handoff_readback.XXXXXX")
cd "$work" || exit 1
echo "note: readback of $folder in $work"
failed=0

# MANIFEST, GDS AND PINS
"$PYTHON_EXE" "$root/scripts/handoff_readback.py" --folder "$folder" --lyt "$READBACK_LYT" \
    --partition lane_engine --partition vl_arbiter > files.log 2>&1 || failed=1
cat files.log
grep -q "^readback: " files.log || { echo "FAIL readback: the file checks ended early, see $work/files.log"; failed=1; }

# FLAT TIMING
# func at the slow and fast corners from the folder's netlists, SPEF and SDC, with the
# kit's cells and SRAMs, against the folder's own flat timing figures
for corner in slow fast; do
    case $corner in slow) libs=$READBACK_SLOW_LIBS; sdc=ss ;; fast) libs=$READBACK_FAST_LIBS; sdc=ff ;; esac
    export FLAT_MODE=func FLAT_CORNER=$corner FLAT_PARASITICS=extracted FLAT_LIBS="$libs" FLAT_TOP=wateree \
        FLAT_NETLISTS="$folder/netlist/wateree.v $folder/netlist/lane_engine.v $folder/netlist/vl_arbiter.v" \
        FLAT_SPEF_TOP=$folder/spef/wateree.spef FLAT_SPEF_lane_engine=$folder/spef/lane_engine.spef \
        FLAT_SPEF_vl_arbiter=$folder/spef/vl_arbiter.spef FLAT_SDC=$folder/sdc/wateree_func_$sdc.sdc \
        FLAT_CLASSES=$work/classes_func_$corner.rpt
    script=$root/scripts/flat_timing.tcl
    log=$work/func_$corner.log
    eval "$READBACK_TIMER"
    status=$?

    # Slack and annotation lines, the port paths and the worst path of each class
    grep -E "^(PASS|FAIL|note)|^paths .* the top's" func_$corner.log > read_$corner.txt
    grep -E "^class flat func $corner " func_$corner.log >> read_$corner.txt
    if [ ! -s "$folder/timing/flat_func_$corner.txt" ] || [ ! -s "$folder/timing/flat.txt" ]; then
        echo "FAIL readback flat func $corner: the folder's figures (timing/flat_func_$corner.txt, flat.txt) missing"
        failed=1
        continue
    fi
    { cat "$folder/timing/flat_func_$corner.txt"; grep -E "^class flat func $corner " "$folder/timing/flat.txt"; } > folder_$corner.txt
    lines=$(grep -c . folder_$corner.txt)
    ports=$(grep -c "the top's" folder_$corner.txt)
    classes=$(grep -c "^class" folder_$corner.txt)
    if [ "$(grep -cE "^(PASS|FAIL) flat timing func $corner (setup|hold):" read_$corner.txt)" -ne 2 ]; then
        echo "FAIL readback flat func $corner: the session ended without its slack lines (exit $status), see $work/func_$corner.log"
        failed=1
    elif [ "$ports" -eq 0 ] || [ "$classes" -eq 0 ]; then
        echo "FAIL readback flat func $corner: the folder holds no port path or class lines to compare"
        failed=1
    elif ! diff folder_$corner.txt read_$corner.txt > diff_$corner.txt; then
        echo "FAIL readback flat func $corner: figures differ from the folder's (< folder, > read back):"
        head -20 diff_$corner.txt
        failed=1
    else
        echo "PASS readback flat func $corner: $lines lines equal to the folder's, $ports of port paths and $classes of classes"
        grep -E "^(PASS|FAIL) flat timing" read_$corner.txt | sed 's/^/  /'
    fi
done

if [ $failed -eq 0 ]; then
    echo "readback: passed, $folder read from $work"
    rm -rf "$work"
else
    echo "readback: failed, logs in $work"
fi
exit $failed
