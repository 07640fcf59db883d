#!/bin/sh
# Flat timing of the top and its partitions in both modes at the slow and fast corners.
# Each level's routed netlist and extracted SPEF are read, and a missing one fails.
# With FLAT_ESTIMATE=1 a level without them is timed from its newest placed DEF,
# with parasitics estimated from placement, and the results say so.
folder=${FLAT_DIR:-build/checks/flat}
platform=${PLATFORM_DIR:?}
lib_dir=$platform/lib/NLDM
macros="fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128"
mkdir -p "$folder"

corner_libs() {
    for vt in RVT LVT SLVT; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            ls $lib_dir/asap7sc7p5t_${group}_${vt}_$1_nldm_2*.lib* | head -1
        done
    done
    for macro in $macros; do echo $lib_dir/$macro.lib; done
}
slow_libs=$(corner_libs SS | tr '\n' ' ')
fast_libs=$(corner_libs FF | tr '\n' ' ')

# NETLISTS AND PARASITICS
# A level's routed netlist is its flow's build/LEVEL/final/LEVEL.v, and its SPEF the one
# extracted file, the view build/LEVEL/views/LEVEL.spef or else build/LEVEL/final/LEVEL.spef.
# ASAP7 has one set of extraction rules, so both corners read it.
spef_file() {
    for file in build/$1/views/$1.spef build/$1/final/$1.spef; do
        [ -s $file ] && { echo $file; return; }
    done
}
routed() {
    [ -s build/$1/final/$1.v ] && [ -n "$(spef_file $1)" ]
}
parasitics=extracted
failed=0
for level in lane_engine vl_arbiter wateree; do
    if routed $level; then
        eval netlist_$level=build/$level/final/$level.v
        for corner in slow fast; do eval spef_${level}_$corner=$(spef_file $level); done
        eval echo "note: $level: routed netlist build/$level/final/$level.v, SPEF \$spef_${level}_slow at both corners"
        continue
    fi
    if [ "${FLAT_ESTIMATE:-0}" != 1 ]; then
        echo "FAIL flat timing: $level has no routed netlist and SPEF in build/$level/final or build/$level/views"
        failed=1
        continue
    fi

    # Estimate run: netlist and parasitics from the newest placed DEF
    parasitics=estimated
    eval def=\$FLAT_DEF_$level
    case $level in
        lane_engine) lefs="$platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef"; libs="" ;;
        vl_arbiter) lefs="$platform/lef/fakeregfile_64x64.lef"; libs="" ;;
        wateree) lefs="$platform/lef/fakeram_256x128.lef $FLAT_PARTITION_LEFS"; libs="$FLAT_PARTITION_LIBS" ;;
    esac
    [ -s "$def" ] || { echo "FAIL flat timing: DEF of $level ${def:-(none)} missing or empty"; failed=1; continue; }
    echo "note: $level: estimate run, netlist from $def and parasitics estimated from its placement"
    PLATFORM_DIR=$platform VIEW_LEFS="$lefs" VIEW_DEF=$def VIEW_NETLIST=$folder/$level.v \
        VIEW_SPEF=$folder/${level}_estimate.spef VIEW_LIBS="$slow_libs $libs" \
        timeout 900 ${OPENROAD:-openroad} -no_init -no_splash -threads 1 -exit scripts/level_views.tcl \
        > $folder/views_$level.log 2>&1 &
    eval netlist_$level=$folder/$level.v
    eval spef_${level}_slow=$folder/${level}_estimate.spef
    eval spef_${level}_fast=$folder/${level}_estimate.spef
    eval estimated_$level=1
done
wait
[ $failed = 0 ] || exit 1
for level in lane_engine vl_arbiter wateree; do
    eval estimated=\${estimated_$level:-0}
    [ $estimated = 0 ] || grep -q "^views: estimated parasitics" $folder/views_$level.log ||
        { echo "FAIL flat timing: views of $level not written, see $folder/views_$level.log"; exit 1; }
done
echo "note: the macros have one timing view, read at both corners"

# CONSTRAINTS
# The routed top's SDC of each mode and corner as its own timing wrote it, whose port
# budgets count from a register of the top's own; a top timed from placement reads the
# committed one.
sdc_file() {
    if [ "${estimated_wateree:-0}" = 1 ]; then
        echo constraints/wateree_$1.sdc
    else
        echo ${FLAT_SDC_DIR:-build/wateree/final}/wateree_$1_$(case $2 in slow) echo ss ;; fast) echo ff ;; esac).sdc
    fi
}

# SESSIONS
# One mode and corner a session, at most four at once, one thread each
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
for mode in $modes; do
    for corner in $corners; do
        eval libs=\$${corner}_libs
        eval spef_top=\$spef_wateree_$corner
        eval spef_engine=\$spef_lane_engine_$corner
        eval spef_arbiter=\$spef_vl_arbiter_$corner
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PARASITICS=$parasitics FLAT_LIBS="$libs" \
            FLAT_NETLISTS="$netlist_wateree $netlist_lane_engine $netlist_vl_arbiter" FLAT_TOP=wateree \
            FLAT_SPEF_TOP=$spef_top FLAT_SPEF_lane_engine=$spef_engine FLAT_SPEF_vl_arbiter=$spef_arbiter \
            FLAT_SDC=$(sdc_file $mode $corner) \
            timeout ${FLAT_TIMEOUT:-2400} ${STA:-sta} -no_init -no_splash -exit scripts/flat_timing.tcl \
            > $folder/${mode}_$corner.log 2>&1 &
    done
done
wait

# RESULTS
# Each session must have printed its setup and hold lines
failed=0
for mode in $modes; do
    for corner in $corners; do
        log=$folder/${mode}_$corner.log
        awk '/^(PASS|FAIL|note)/ && !seen[$0]++ { print } /^paths / { print; count = 0 } /^  / && count++ < 3 { print }' $log
        found=$(grep -cE "^(PASS|FAIL) flat timing $mode $corner (setup|hold):" $log)
        if [ "$found" -ne 2 ]; then
            echo "FAIL flat timing $mode $corner: the session ended without its slack lines, see $log"
            failed=1
        fi
        grep -q "^FAIL" $log && failed=1
    done
done
exit $failed
