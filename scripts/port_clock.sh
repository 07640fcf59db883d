#!/bin/sh
# scripts/port_clock.sh LEVEL DEF LEFS LIBS [LEVEL DEF LEFS LIBS]..
# Clock figures at the port registers of each level, slow and fast corners side by side,
# with the level's extracted parasitics when its final database is read
folder=${CLOCK_DIR:-build/checks/clock}
platform=${PLATFORM_DIR:?}
lib_dir=$platform/lib/NLDM
mkdir -p "$folder"

corner_libs() {
    for vt in RVT LVT SLVT; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            ls $lib_dir/asap7sc7p5t_${group}_${vt}_$1_nldm_2*.lib* | head -1
        done
    done
}
slow_libs=$(corner_libs SS | tr '\n' ' ')
fast_libs=$(corner_libs FF | tr '\n' ' ')

failed=0
while [ $# -ge 4 ]; do
    level=$1 def=$2 lefs=$3 libs=$4
    shift 4
    for corner in slow fast; do
        eval corner_set=\$${corner}_libs

        # The level's extracted SPEF, which serves both corners, if its final database is the one read
        spef=""
        [ "$def" = build/$level/final/$level.def ] && [ -s build/$level/views/$level.spef ] &&
            spef=build/$level/views/$level.spef
        PLATFORM_DIR=$platform CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_SDC=constraints/${level}_func.sdc \
            CLOCK_DEF=$def CLOCK_LEFS="$lefs" CLOCK_LIBS="$corner_set $libs" CLOCK_SPEF=$spef \
            timeout ${CLOCK_TIMEOUT:-1200} ${OPENROAD:-openroad} -no_init -no_splash -threads 1 -exit scripts/port_clock.tcl \
            > $folder/${level}_$corner.log 2>&1 &
    done
    wait
    for corner in slow fast; do
        log=$folder/${level}_$corner.log
        grep -E "^(PASS|FAIL|FIGURE|note)" $log
        if ! grep -q "^PASS clock $level $corner" $log; then
            grep -q "^FAIL" $log || echo "FAIL clock $level $corner: the session ended without its figures, see $log"
            failed=1
        fi
    done
done
[ $# -eq 0 ] || { echo "FAIL clock: arguments come in fours (level, DEF, LEFs, Liberty)"; failed=1; }
exit $failed
