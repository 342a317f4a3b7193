#!/bin/bash
# Runs one of the layout checks in the router and prints its result lines
# Usage: router_check.sh LOG SCRIPT, with the script's CHECK_ settings in the
# environment

log=$1
script=$2
: "${ROUTER:?ROUTER names the router}"
report=${log%.log}.result
mkdir -p "$(dirname "$log")"
rm -f "$report"

CHECK_REPORT=$report $ROUTER -exit "$script" > "$log" 2>&1
status=$?
if [ ! -s "$report" ]; then
    tail -5 "$log"
    echo "FAIL"
    exit 1
fi
cat "$report"
if [ $status -ne 0 ] || [ "$(tail -1 "$report")" != PASS ]; then
    [ "$(tail -1 "$report")" = FAIL ] || { tail -3 "$log"; echo "FAIL"; }
    exit 1
fi
