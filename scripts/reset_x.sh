#!/bin/bash
# Four-state reset check of the top in the simulator
# Usage: reset_x.sh OUT_DIR SOURCE...

set -euo pipefail

out_dir=$1
shift
: "${SIM:?SIM names the simulator}"
: "${FLOW_HOME:?FLOW_HOME is not set}"

fail() {
    echo "$*"
    echo "FAIL"
    exit 1
}

[ $# -gt 0 ] || fail "no sources"
mkdir -p "$out_dir"
# The kit's models cover RVT alone, so a netlist's LVT and SLVT cells are
# mapped to RVT in a copy.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
{
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" sim/*.v; do
        echo "$file"
    done
    for file in "$@"; do
        [ -s "$file" ] || fail "missing input $file"
        if grep -q '_ASAP7_75t_S\?L\b' "$file"; then
            copy=$out_dir/$(basename "$file")
            sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$file" > "$copy"
            echo "$copy"
        else
            echo "$file"
        fi
    done
    echo scripts/reset_x_tb.sv
} > "$out_dir/files.f" || exit 1

echo "sources $*"
start=$(date +%s)
status=0
$SIM -f "$out_dir/files.f" --top reset_x_tb > "$out_dir/sim.log" 2>&1 || status=$?
echo "simulation took $(( $(date +%s) - start )) s, log $out_dir/sim.log"

grep -E '^cycle [0-9]+: ' "$out_dir/sim.log" | head -10 || true
summary=$(grep -E '^(rst_n released|checks) ' "$out_dir/sim.log" || true)
[ -n "$summary" ] && echo "$summary"
if [ $status -ne 0 ] || ! grep -qx 'reset check passed' "$out_dir/sim.log" || [ "$(echo "$summary" | wc -l)" -ne 2 ]; then
    grep -E 'ERROR|[Ee]rror:' "$out_dir/sim.log" | head -5 || true
    echo "FAIL"
    exit 1
fi
echo "PASS"
