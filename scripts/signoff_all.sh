#!/usr/bin/env bash
# Whole sign-off of every level, partitions first, then the project's own checks; exits 1 if any of them failed.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff
status=0

for level in lane_engine vl_arbiter wateree; do
  start=$SECONDS
  # shellcheck disable=SC2086
  signoff run "signoff/$level.toml" ${SIGNOFF_FLAGS:-} 2>&1 | tee "build/signoff/$level.log"
  verdict=$(tail -n 1 "build/signoff/$level.log")
  echo "$level: $verdict ($((SECONDS - start)) s)"
  case $verdict in
    "SIGNOFF PASS"*) ;;
    *) status=1 ;;
  esac
done

start=$SECONDS
if make checks; then echo "checks: passed ($((SECONDS - start)) s)"; else echo "checks: failed"; status=1; fi
exit $status
