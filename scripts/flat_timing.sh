#!/bin/bash
# Flat timing of the top with its lanes, at SS for setup and FF for hold
# Usage: flat_timing.sh BUILD OUT_DIR [TOP_LEVEL], the top's folder under BUILD
# being hsr unless given

set -uo pipefail

build=$1
out_dir=$2
top_level=${3:-hsr}
mkdir -p "$out_dir"
lane_lef=$build/hsr_lane/hsr_lane.lef
kit_lefs="$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"

# Netlist and parasitics of one level at one corner, as "netlist spef source".
# The sign-off run's come first, then the flow's final ones, then the placed
# netlist with parasitics estimated here.
inputs() {
    local level=$1 corner=$2 names
    names=$([ "$corner" = SS ] && echo "SS slow ss" || echo "FF fast ff")
    if [ -s "$build/signoff/$level/layout/final.v" ]; then
        for name in $names; do
            if [ -s "$build/signoff/$level/parasitics/$name.spef" ]; then
                echo "$build/signoff/$level/layout/final.v $build/signoff/$level/parasitics/$name.spef sign-off"
                return
            fi
        done
        echo "missing sign-off parasitics of $level at $corner" >&2
        return 1
    elif [ -s "$build/$level/final.v" ] && [ -s "$build/$level/final.spef" ]; then
        echo "$build/$level/final.v $build/$level/final.spef flow"
    elif [ -s "$build/$level/5_scan_stitch.v" ] && [ -s "$build/$level/5_scan_stitch.def" ]; then
        local spef=$out_dir/${level}_estimated.spef
        if [ ! -s "$spef" ] || [ "$build/$level/5_scan_stitch.def" -nt "$spef" ]; then
            CHECK_LEFS="$kit_lefs $lane_lef" CHECK_DEF=$build/$level/5_scan_stitch.def CHECK_SPEF=$spef \
                openroad -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/estimate_spef.tcl \
                > "$out_dir/${level}_estimate.log" 2>&1 || { echo "estimate of $level failed, see $out_dir/${level}_estimate.log" >&2; return 1; }
        fi
        echo "$build/$level/5_scan_stitch.v $spef placed"
    else
        echo "no netlist of $level" >&2
        return 1
    fi
}

status=0
for corner in SS FF; do
    top=$(inputs $top_level $corner) || { echo "FAIL"; exit 1; }
    lane=$(inputs hsr_lane $corner) || { echo "FAIL"; exit 1; }
    read -r top_netlist top_spef top_source <<< "$top"
    read -r lane_netlist lane_spef lane_source <<< "$lane"
    echo "$corner: top from $top_source, lanes from $lane_source"
    [ "$top_source" = placed ] && echo "  note: the top is placed only, with estimated parasitics and ideal clocks"

    propagated=$([ "$top_source" = placed ] && echo 0 || echo 1)
    log=$out_dir/flat_$corner.log
    CHECK_SIGNOFF_REPORT=$build/signoff/$top_level/report.json CHECK_CORNER=$corner CHECK_PROPAGATED=$propagated TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
        LANE_NETLIST=$lane_netlist LANE_SPEF=$lane_spef \
        sta -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/flat_timing.tcl > "$log" 2>&1
    result=$?
    if grep -q '^hsr flat at' "$log"; then
        sed -n '/^hsr flat at/,$p' "$log" | grep -v '^\(PASS\|FAIL\)$'
    else
        tail -5 "$log"
    fi
    if [ $result -ne 0 ] || [ "$(tail -1 "$log")" != PASS ]; then
        status=1
    fi
done

[ $status -eq 0 ] && echo "PASS" || echo "FAIL"
exit $status
