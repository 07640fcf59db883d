#!/bin/sh
# Usage: trace.sh LOG
# Prints a counterexample from a model run with the cycle inputs and the
# registers that changed, leaving out fields that are undefined.
sed -n '/error trace for the error/,/End of the error trace/p' "$1" \
  | grep -v 'Undefined\|fresh\|^-*$' \
  | sed 's/Rule "cycle", /cycle: /; s/ fired\.$//'
