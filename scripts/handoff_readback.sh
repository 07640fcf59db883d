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
# Both modes at the slow and fast corners from the folder's netlists, SPEF and SDC, with
# the kit's cells and SRAMs, against the folder's own flat timing figures
for mode in func shift; do
for corner in slow fast; do
    case $corner in slow) libs=$READBACK_SLOW_LIBS; sdc=ss ;; fast) libs=$READBACK_FAST_LIBS; sdc=ff ;; esac
    export FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PARASITICS=extracted FLAT_LIBS="$libs" FLAT_TOP=wateree \
        FLAT_NETLISTS="$folder/netlist/wateree.v $folder/netlist/lane_engine.v $folder/netlist/vl_arbiter.v" \
        FLAT_SPEF_TOP=$folder/spef/wateree.spef FLAT_SPEF_lane_engine=$folder/spef/lane_engine.spef \
        FLAT_SPEF_vl_arbiter=$folder/spef/vl_arbiter.spef FLAT_SDC=$folder/sdc/wateree_${mode}_$sdc.sdc \
        FLAT_CLASSES=$work/classes_${mode}_$corner.rpt
    run=${mode}_$corner
    script=$root/scripts/flat_timing.tcl
    log=$work/$run.log
    eval "$READBACK_TIMER"
    status=$?

    # Slack and annotation lines, the port paths and the worst path of each class
    grep -E "^(PASS|FAIL|note)|^paths .* the top's" $run.log > read_$run.txt
    grep -E "^class flat $mode $corner " $run.log >> read_$run.txt
    if [ ! -s "$folder/timing/flat_$run.txt" ] || [ ! -s "$folder/timing/flat.txt" ]; then
        echo "FAIL readback flat $mode $corner: the folder's figures (timing/flat_$run.txt, flat.txt) missing"
        failed=1
        continue
    fi
    { cat "$folder/timing/flat_$run.txt"; grep -E "^class flat $mode $corner " "$folder/timing/flat.txt"; } > folder_$run.txt
    lines=$(grep -c . folder_$run.txt)
    ports=$(grep -c "the top's" folder_$run.txt)
    classes=$(grep -c "^class" folder_$run.txt)
    if [ "$(grep -cE "^(PASS|FAIL) flat timing $mode $corner (setup|hold):" read_$run.txt)" -ne 2 ]; then
        echo "FAIL readback flat $mode $corner: the session ended without its slack lines (exit $status), see $work/$run.log"
        failed=1
    elif [ "$ports" -eq 0 ] || [ "$classes" -eq 0 ]; then
        echo "FAIL readback flat $mode $corner: the folder holds no port path or class lines to compare"
        failed=1
    elif ! diff folder_$run.txt read_$run.txt > diff_$run.txt; then
        echo "FAIL readback flat $mode $corner: figures differ from the folder's (< folder, > read back):"
        head -20 diff_$run.txt
        failed=1
    else
        echo "PASS readback flat $mode $corner: $lines lines equal to the folder's, $ports of port paths and $classes of classes"
        grep -E "^(PASS|FAIL) flat timing" read_$run.txt | sed 's/^/  /'
    fi
done
done

# TIMING ON THE VIEWS
# The top's netlist and SPEF with the partitions' Liberty views from the folder, both modes
# at SS and FF, against the folder's own figures of the views
for mode in func shift; do
for corner in SS FF; do
    case $corner in SS) libs=$READBACK_SLOW_LIBS ;; FF) libs=$READBACK_FAST_LIBS ;; esac
    view=$(echo $corner | tr A-Z a-z)
    export VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_TOP=wateree VIEWS_LIBS="$libs" \
        VIEWS_PARTITION_LIBS="$folder/lib/lane_engine_$view.lib $folder/lib/vl_arbiter_$view.lib" \
        VIEWS_NETLIST=$folder/netlist/wateree.v VIEWS_SPEF=$folder/spef/wateree.spef \
        VIEWS_SDC=$folder/sdc/wateree_${mode}_$view.sdc VIEWS_CLASSES=$work/views_classes_${mode}_$corner.rpt
    run=views_${mode}_$corner
    script=$root/scripts/views_timing.tcl
    log=$work/$run.log
    eval "$READBACK_TIMER"
    status=$?

    grep -E "^class views $mode $corner " $run.log > read_$run.txt
    grep -E "^class views $mode $corner " "$folder/timing/views.txt" > folder_$run.txt 2>/dev/null
    classes=$(grep -c . folder_$run.txt)
    if [ "$(grep -cE "^(PASS|FAIL) views timing $mode $corner (setup|hold):" $run.log)" -ne 2 ]; then
        echo "FAIL readback views $mode $corner: the session ended without its slack lines (exit $status), see $work/$run.log"
        failed=1
    elif [ "$classes" -eq 0 ]; then
        echo "FAIL readback views $mode $corner: the folder holds no class lines of the views (timing/views.txt)"
        failed=1
    elif ! diff folder_$run.txt read_$run.txt > diff_$run.txt; then
        echo "FAIL readback views $mode $corner: classes differ from the folder's (< folder, > read back):"
        head -20 diff_$run.txt
        failed=1
    else
        echo "PASS readback views $mode $corner: $classes class lines equal to the folder's"
    fi
    grep -E "^(PASS|FAIL) views timing" $run.log | sed 's/^/  /'
    grep -q "^FAIL" $run.log && failed=1
done
done

# SCAN ENABLE INTO THE PARTITIONS
# The views end scan_en at the partition pins; only flat timing reaches its ends inside
for corner in slow fast; do
    case $corner in slow) view=SS ;; fast) view=FF ;; esac
    views=$(grep "^views shift $view scan_en: " views_shift_$view.log 2>/dev/null)
    flat=$(grep "^paths shift $corner setup through the partitions' scan_en: " shift_$corner.log 2>/dev/null)
    if [ -z "$views" ] || [ -z "$flat" ]; then
        echo "FAIL readback scan_en $corner: the views or the flat session printed no scan_en line"
        failed=1
        continue
    fi
    echo "note: readback scan_en shift $corner: on the views ${views#*scan_en: }; flat ${flat#*scan_en: }"
    case $views in
        *", 0 inside the partitions")
            echo "note: readback scan_en shift $corner: not timed into the partitions on their views, which hold no arc or check on scan_en" ;;
    esac
done

# VIEWS AGAINST FLAT
# Worst slack of each class on the views beside flat timing, with the largest difference
# of each class over both modes and corners
cat views_*.log | grep "^class views" > views_classes.txt
cat func_slow.log func_fast.log shift_slow.log shift_fast.log 2>/dev/null | grep "^class flat" > flat_classes.txt
if "$PYTHON_EXE" "$root/scripts/class_table.py" --largest --unseen-by-views "inside a partition" \
        views_classes.txt flat_classes.txt classes.txt > class_table.log 2>&1; then
    echo "PASS readback views against flat: every class that the views hold has paths on both sides"
else
    echo "FAIL readback views against flat: see $work/class_table.log"
    grep "^FAIL" class_table.log
    failed=1
fi
sed -n '/^class  /,$p' classes.txt | sed 's/^/  /'

if [ $failed -eq 0 ]; then
    echo "readback: passed, $folder read from $work"
    rm -rf "$work"
else
    echo "readback: failed, logs in $work"
fi
exit $failed
