#!/bin/sh
# Usage: check.sh MODEL.m VARIANT EXPECTED BUILD_DIR [LABEL NAME=VALUE ...]
# Variant 0 must pass. Any other variant must fail with EXPECTED in its error line.
# LABEL names a configuration whose constants NAME are set to VALUE.
set -u

model=$1
variant=$2
expected=$3
build=$4
label=${5:-}
name=$(basename "$model" .m)${label:+_$label}_v$variant
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}
# variants run on one thread, so the first error found is always the same
[ "$variant" -eq 0 ] || threads=1

mkdir -p "$build" || exit 1
sed "s/^  VARIANT : 0;/  VARIANT : $variant;/" "$model" > "$build/$name.m"
if ! grep -q "^  VARIANT : $variant;" "$build/$name.m"; then
  echo "FAIL $name: no VARIANT constant in $model"
  exit 1
fi
[ $# -gt 5 ] && shift 5 || shift $#
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$build/$name.m"
  if ! grep -q "^  $constant : $value;" "$build/$name.m"; then
    echo "FAIL $name: no constant $constant in $model"
    exit 1
  fi
done

rumur --quiet --threads "$threads" --deadlock-detection off --value-type int16_t \
  --pack-state off --colour off -o "$build/$name.c" "$build/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: cc"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
found=$(sed -n '/error trace for the error/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')
[ -n "$found" ] || found=$(grep -m1 'violated' "$build/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time-out after $limit s"
  exit 1
fi
if [ "$variant" -eq 0 ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name: $states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: $found (exit $status, see $build/$name.log)"
  exit 1
fi
if [ "$status" -ne 0 ] && [ -n "$found" ] && printf '%s\n' "$found" | grep -qF -- "$expected"; then
  echo "PASS $name: fails as expected, $found, $states in $seconds s"
  exit 0
fi
echo "FAIL $name: expected \"$expected\", got \"$found\" (exit $status, see $build/$name.log)"
exit 1
