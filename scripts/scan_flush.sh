#!/bin/bash
# Scan flush of one level's stitched netlist in the simulator
# Usage: scan_flush.sh OUT_DIR NETLIST CHAIN_REPORT [LANE_NETLIST LANE_CHAIN_REPORT]

set -euo pipefail

out_dir=$1
netlist=$2
chain_report=$3
lane_netlist=${4:-}
lane_chain_report=${5:-}
: "${SIM:?SIM names the simulator}"
: "${FLOW_HOME:?FLOW_HOME is not set}"

fail() {
    echo "$*"
    echo "FAIL"
    exit 1
}

for file in "$netlist" "$chain_report" $lane_netlist $lane_chain_report; do
    [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$out_dir"

# Chain lengths
# Every chain line must parse, and its length must match the flip-flops listed
# under it.
read_chains() {
    awk '
        /^chain / {
            if (NF != 6 || $3 != "clock" || $5 != "length" || $6 !~ /^[0-9]+$/) { print "unparsed: " $0; bad = 1; exit 1 }
            chain = $2; length_of[chain] = $6; count[chain] = 0; order[++chains] = chain; next
        }
        /^  [^ ]/ { if (chain == "") { print "unparsed: " $0; bad = 1; exit 1 } count[chain]++; next }
        { print "unparsed: " $0; bad = 1; exit 1 }
        END {
            if (bad) exit 1
            if (chains == 0) { print "unparsed: no chains"; exit 1 }
            for (i = 1; i <= chains; i++) {
                c = order[i]
                if (count[c] != length_of[c]) { print "unparsed: chain " c " lists " count[c] " flip-flops, says " length_of[c]; exit 1 }
                print c, length_of[c]
            }
        }' "$1"
}

# The top runs with the lanes' netlist, whose chains come first in scan_in
chains=$(read_chains "$chain_report") || fail "$chain_report: $chains"
if [ -n "$lane_netlist" ]; then
    lane_chains=$(read_chains "$lane_chain_report") || fail "$lane_chain_report: $lane_chains"
    [ "$(echo "$lane_chains" | awk '{print $1}' | tr '\n' ' ')" = "0 1 2 3 " ] \
        || fail "$lane_chain_report: lane chains are not 0 to 3"
    [ "$(echo "$chains" | awk '{print $1}' | tr '\n' ' ')" = "32 33 34 35 36 " ] \
        || fail "$chain_report: top chains are not 32 to 36"
    # At the top each lane chain also passes a plain register at its scan_in
    # and at its scan_out pin, which adds two stages and no inversion.
    chains=$(for lane in 0 1 2 3 4 5 6 7; do
        echo "$lane_chains" | awk -v lane=$lane '{print 4 * lane + $1, $2 + 2, $2 % 2}'
    done; echo "$chains" | awk '{print $1, $2, $2 % 2}')
    top=1
else
    [ "$(echo "$chains" | awk '{print $1}' | tr '\n' ' ')" = "0 1 2 3 " ] \
        || fail "$chain_report: lane chains are not 0 to 3"
    chains=$(echo "$chains" | awk '{print $1, $2, $2 % 2}')
    top=0
fi
count=$(echo "$chains" | wc -l)
lengths=$(echo "$chains" | sort -n | awk '{printf "%s%s", (NR > 1 ? ", " : ""), $2}')
inversions=$(echo "$chains" | sort -n | awk '{printf "%s%s", (NR > 1 ? ", " : ""), $3}')
cat > "$out_dir/scan_chains.sv" <<EOF
package scan_chains;
    localparam bit TOP = $top;
    localparam int CHAINS = $count;
    localparam int LENGTH [CHAINS] = '{$lengths};
    localparam bit INVERT [CHAINS] = '{$inversions};
endpackage
EOF

# Netlists
# The kit's models cover RVT alone. LVT and SLVT cells have the same
# function, so their names are mapped to RVT in a copy.
map_vt() {
    sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$1" > "$2"
}
map_vt "$netlist" "$out_dir/netlist.v"
sources=("$out_dir/netlist.v")
if [ -n "$lane_netlist" ]; then
    map_vt "$lane_netlist" "$out_dir/lane_netlist.v"
    sources+=("$out_dir/lane_netlist.v")
fi

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
{
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" sim/*.v; do
        echo "$file"
    done
    printf '%s\n' "${sources[@]}"
    echo "$out_dir/scan_chains.sv"
    echo scripts/scan_flush_tb.sv
} > "$out_dir/files.f"

echo "netlist $netlist${lane_netlist:+, lanes from $lane_netlist}"
echo "$count chains, lengths $(echo "$chains" | awk '{print $2}' | sort -n | uniq -c | awk '{printf "%s%dx%d", (NR > 1 ? " " : ""), $1, $2}')"

start=$(date +%s)
status=0
$SIM -f "$out_dir/files.f" --top scan_flush_tb > "$out_dir/sim.log" 2>&1 || status=$?
echo "simulation took $(( $(date +%s) - start )) s, log $out_dir/sim.log"

grep -E '^chain [0-9]+: ' "$out_dir/sim.log" | head -10 || true
summary=$(grep -E '^(chains|mismatches) ' "$out_dir/sim.log" || true)
[ -n "$summary" ] && echo "$summary"
if [ $status -ne 0 ] || ! grep -qx 'scan flush passed' "$out_dir/sim.log" || [ "$(echo "$summary" | wc -l)" -ne 2 ]; then
    grep -E 'ERROR|[Ee]rror:' "$out_dir/sim.log" | head -5 || true
    echo "FAIL"
    exit 1
fi
echo "PASS"
