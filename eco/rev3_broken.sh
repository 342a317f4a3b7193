#!/bin/sh
# Revision 3's bench against copies of revision 3's RTL with the rule of
# first_overflow_lane broken. Each copy must fail the lane_overflow run,
# which holds the checks of the field; the script fails if one passes.
#   eco/rev3_broken.sh WORK_DIR FILE_LIST SIMULATOR...
# FILE_LIST is revision 3's bench file list; the copy of hsr_status.sv in
# WORK_DIR takes its place.
set -u
work=$1
list=$2
shift 2
mkdir -p "$work"
status_rtl=$(grep '/hsr_status\.sv$' "$list")
[ -f "$status_rtl" ] || { echo "no hsr_status.sv in $list"; exit 1; }
failed=0

# name|sed expression on hsr_status.sv
while IFS='|' read -r name edit; do
    [ -n "$name" ] || continue
    dir=$work/$name
    mkdir -p "$dir"
    sed -e "$edit" "$status_rtl" > "$dir/hsr_status.sv"
    if cmp -s "$status_rtl" "$dir/hsr_status.sv"; then
        echo "BROKEN $name: the edit changed nothing"; failed=1; continue
    fi
    sed -e "s|^$status_rtl\$|$dir/hsr_status.sv|" "$list" > "$dir/files.f"
    "$@" -f "$dir/files.f" --top hsr_tb +test=lane_overflow +seed=12 +period_ns=0.943 > "$dir/run.log" 2>&1
    run=$?
    errors=$(grep -c 'ERROR' "$dir/run.log")
    if [ $run -ne 0 ] || [ "$(tail -1 "$dir/run.log")" != "BENCH PASS" ]; then
        echo "caught $name: lane_overflow fails ($errors error lines; first: $(grep -m1 'ERROR' "$dir/run.log" | cut -c1-160))"
    else
        echo "MISSED $name: lane_overflow passes"; failed=1
    fi
done <<'CASES'
highest_lane_wins|s/for (int lane = 7; lane >= 0; lane--)/for (int lane = 0; lane <= 7; lane++)/
later_drop_overwrites|s/else if (!overflow || clear_pulse)/else if (|drop_q)/
clear_keeps_old_lane|s/else if (!overflow || clear_pulse)/else if (!overflow)/
CASES
[ $failed -eq 0 ] && echo "broken copies of revision 3: all caught" || echo "broken copies of revision 3: not all caught"
exit $failed
