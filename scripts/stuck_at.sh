#!/usr/bin/env bash
# ============================================================================
# stuck_at.sh    Stuck-at fault coverage of the lane and the top
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
atpg=$root/scripts/atpg
lane_netlist=$root/build/handoff/dvse_lane/dvse_lane.v
lane_scan=$root/build/handoff/dvse_lane/dvse_lane.scan
top_netlist=$root/build/handoff/dvse_top/dvse_top.v
top_scan=$root/build/handoff/dvse_top/dvse_top.scan
jobs=6
sat_timeout=60
out=
cross_count=24
levels="case lane top"

usage() {
    echo "usage: scripts/stuck_at.sh [--lane NETLIST SCAN] [--top NETLIST SCAN] [--jobs N] [--sat-timeout SECONDS] [--levels 'case lane top'] --out DIR" >&2
    exit 2
}

fail() {
    echo "stuck_at: FAIL ($1)" >&2
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --lane) [ $# -ge 3 ] || usage; lane_netlist=$2; lane_scan=$3; shift 3 ;;
        --top) [ $# -ge 3 ] || usage; top_netlist=$2; top_scan=$3; shift 3 ;;
        --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
        --sat-timeout) [ $# -ge 2 ] || usage; sat_timeout=$2; shift 2 ;;
        --levels) [ $# -ge 2 ] || usage; levels=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$out" ] || usage
[[ "$sat_timeout" =~ ^[1-9][0-9]*$ ]] || fail "--sat-timeout takes whole seconds, not $sat_timeout"
case $(realpath -m "$out")/ in
    "$root"/*) fail "--out must lie outside the repository" ;;
esac
for file in "$lane_netlist" "$lane_scan"; do
    [ -f "$file" ] || fail "$file not found"
done
if [[ " $levels " == *" top "* ]]; then
    for file in "$top_netlist" "$top_scan"; do
        [ -f "$file" ] || fail "$file not found"
    done
fi
liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$out/bin"
start=$(date +%s)

# Engine
g++ -std=c++17 -O2 -Wall -o "$out/bin/stuck_at_engine" "$atpg/stuck_at_engine.cpp" -lz3 -pthread

# An undecided fault fails the level, after its report is written.
status=0
run_level() {
    local name=$1
    shift
    python3 "$atpg/stuck_at_model.py" build --out "$out/$name" "$@"
    "$out/bin/stuck_at_engine" "$out/$name/model.txt" "$out/$name/engine.txt" --jobs "$jobs" \
        --sat-timeout $((sat_timeout * 1000)) | tee "$out/$name/engine.log" || status=1
    python3 "$atpg/stuck_at_model.py" report --out "$out/$name" || status=1
}

# Self-test on a netlist with known classes
if [[ " $levels " == *" case "* ]]; then
    case_dir=$root/tests/cases/stuck_at
    run_level case --netlist "$case_dir/stuck_at_case.v" --top stuck_at_case \
        --scan "$case_dir/stuck_at_case.scan" --liberty "$liberty" --pulse clk --constrain scan_en=0
    python3 "$atpg/stuck_at_model.py" compare --out "$out/case" --expected "$case_dir/expected.tsv" || status=1
fi

# Lane, its ports as primary inputs and outputs
lane_settings=(--pulse core_clk --pulse pin_clk --constrain scan_en=0 --constrain scan_mode=1)
if [[ " $levels " == *" lane "* ]]; then
    run_level lane --netlist "$lane_netlist" --top dvse_lane --scan "$lane_scan" --liberty "$liberty" \
        "${lane_settings[@]}"
    python3 "$atpg/stuck_at_cross_check.py" --netlist "$lane_netlist" --top dvse_lane --run "$out/lane" \
        --count "$cross_count" "${lane_settings[@]}" || status=1
fi

# Top, flat with the lane netlist inside, SRAMs as black boxes
if [[ " $levels " == *" top "* ]]; then
    run_level top --netlist "$top_netlist" --netlist "$lane_netlist" --top dvse_top --scan "$top_scan" \
        --block-scan "$lane_scan" --liberty "$liberty" --macro fakeram_256x128 --own-only \
        --pulse scan_clk --quiet core_clk --quiet pin_clk --quiet apb_clk \
        --constrain scan_en=0 --constrain scan_mode=1
fi

verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
echo "stuck_at: $verdict in $(( $(date +%s) - start )) s, results in $out"
exit $status
