#!/bin/sh
# Gathers the views of every level into the hand-off folder and writes its
# manifest: every file with its size, checksum and the commit of the sources
set -e
folder=${1:?hand-off folder}
mkdir -p $folder/gds $folder/lef $folder/lib $folder/netlist $folder/spef $folder/sdc

# LAYOUT
cp -p build/wateree/views/wateree.gds $folder/gds/
for level in lane_engine vl_arbiter; do
    cp -p build/$level/final/$level.gds $folder/gds/
done

# VIEWS
# SPEF files of an earlier gather removed first
rm -f $folder/spef/*
for level in wateree lane_engine vl_arbiter; do
    cp -p build/$level/views/$level.lef $folder/lef/
    cp -p build/$level/views/$level.v $folder/netlist/
    cp -p build/$level/views/$level.spef $folder/spef/
    for corner in ss tt ff; do
        cp -p build/$level/views/${level}_$corner.lib $folder/lib/
    done
done
# One SDC of each mode and corner, since the port budgets' reference register is
# picked at each corner; SDC files of an earlier gather removed first
rm -f $folder/sdc/*
for run in func_ss func_ff shift_ss shift_ff; do
    cp -p build/wateree/views/wateree_$run.sdc $folder/sdc/
done

# MANIFEST
commit=$(git rev-parse HEAD)
git diff --quiet HEAD -- || commit="$commit with uncommitted changes"
{
    echo "commit $commit"
    echo "size_bytes sha256 file"
    (cd $folder && find . -type f ! -name MANIFEST.txt ! -name stamp | sed 's#^\./##' | sort | while read file; do
        echo "$(stat -c %s "$file") $(sha256sum "$file" | cut -c1-16) $file"
    done)
} > $folder/MANIFEST.txt
echo "handoff: $(($(wc -l < $folder/MANIFEST.txt) - 2)) files in $folder, commit $commit"
