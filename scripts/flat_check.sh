#!/bin/bash
# ##############################################################################
# flat_check.sh    Flat timing or clock report, every mode and corner
# ##############################################################################

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/flat_check.sh timing|clocks [options]
  --top DIR            top output folder with layout/final.v and parasitics/CORNER.spef
                       (default build/signoff/dvse_top)
  --lane DIR           lane output folder, same layout (default build/signoff/dvse_lane)
  --top-netlist FILE   --top-spef FILE   --lane-netlist FILE   --lane-spef FILE
                       explicit files; "{corner}" in a SPEF path becomes slow or fast,
                       "{code}" the sign-off corner name SS or FF
  --modes LIST         default "lockstep freerun shift"
  --corners LIST       default "slow fast"
  --jobs N             sessions at once, one thread each (default 4)
  --out DIR            logs and reports (default build/flatcheck)
  --self-test          run on bad inputs and pass only if the check fails on each
EOF
  exit 2
}

[ $# -ge 1 ] || usage
kind=$1
shift
case $kind in
  timing) script=scripts/flat_timing.tcl ;;
  clocks) script=scripts/clock_report.tcl ;;
  *) usage ;;
esac

top=build/signoff/dvse_top
lane=build/signoff/dvse_lane
top_netlist=""
top_spef=""
lane_netlist=""
lane_spef=""
modes="lockstep freerun shift"
corners="slow fast"
jobs=4
out=build/flatcheck
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --top)          top=$2; shift ;;
    --lane)         lane=$2; shift ;;
    --top-netlist)  top_netlist=$2; shift ;;
    --top-spef)     top_spef=$2; shift ;;
    --lane-netlist) lane_netlist=$2; shift ;;
    --lane-spef)    lane_spef=$2; shift ;;
    --modes)        modes=$2; shift ;;
    --corners)      corners=$2; shift ;;
    --jobs)         jobs=$2; shift ;;
    --out)          out=$2; shift ;;
    --self-test)    self_test=1 ;;
    *) usage ;;
  esac
  shift
done
# The sign-off command names its extractions by corner code.
per_corner='parasitics/{code}.spef'
top_netlist=${top_netlist:-$top/layout/final.v}
top_spef=${top_spef:-$top/$per_corner}
lane_netlist=${lane_netlist:-$lane/layout/final.v}
lane_spef=${lane_spef:-$lane/$per_corner}

# A per-corner path with {corner} (slow, fast) or {code} (SS, FF) filled in.
corner_path() {
  local path=$1 corner=$2 code
  case $corner in
    slow) code=SS ;;
    fast) code=FF ;;
    typical) code=TT ;;
    *) echo "unknown corner $corner" >&2; return 1 ;;
  esac
  path=${path//\{corner\}/$corner}
  echo "${path//\{code\}/$code}"
}

export LIB_DIR=${LIB_DIR:-build/lib}
export FLAT_REPORT_DIR=$out/reports
log_dir=$out/logs
mkdir -p $log_dir $FLAT_REPORT_DIR
make -s $LIB_DIR/.done || exit 1

# ##############################################################################
# Sessions
# ##############################################################################
run_session() {
  local mode=$1 corner=$2 lane_spef=$3 log=$4
  FLAT_MODE=$mode FLAT_CORNER=$corner \
  FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$(corner_path "$top_spef" $corner) \
  FLAT_LANE_NETLIST=$lane_netlist FLAT_LANE_SPEF=$(corner_path "$lane_spef" $corner) \
    timeout ${FLAT_TIMEOUT:-1800} sta -no_splash -threads 1 -exit $script > $log 2>&1
  echo $? > $log.status
}

wait_for_slot() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

# ##############################################################################
# Self-test
# ##############################################################################
# Timing is given two bad lane SPEFs: one cut off halfway, and one without the
# lane's part of a single boundary net, which only the partial item can catch.
# The clock report has its limits tightened below any built tree.
if [ $self_test = 1 ]; then
  test_dir=$out/self_test
  export FLAT_REPORT_DIR=$test_dir/reports
  mkdir -p $FLAT_REPORT_DIR
  declare -A expected described
  cases=""
  if [ $kind = timing ]; then
    source_spef=$(corner_path "$lane_spef" slow)
    [ -s "$source_spef" ] || { echo "FAIL  self-test: no lane SPEF at $source_spef to cut"; exit 1; }
    lines=$(wc -l < "$source_spef")
    head -n $((lines / 2)) "$source_spef" > $test_dir/lane_truncated.spef
    expected[truncated]='^FAIL '
    described[truncated]="lane SPEF cut off halfway"
    cases="truncated split"

    # The first lane net with both a port and a cell pin is dropped.
    removed=$(awk -v split_spef=$test_dir/lane_split.spef '
      BEGIN { RS = ""; ORS = "\n\n" }
      /^\*NAME_MAP/ {
        count = split($0, map_lines, "\n")
        for (i = 2; i <= count; i++) { split(map_lines[i], pair, " "); names[pair[1]] = pair[2] }
      }
      !done && /^\*D_NET/ && /\n\*P / && /\n\*I / {
        match($0, /\n\*P [^ ]+/)
        port = substr($0, RSTART + 4, RLENGTH - 4)
        print (port in names ? names[port] : port)
        done = 1
        next
      }
      { print > split_spef }
    ' "$source_spef")
    [ -n "$removed" ] || { echo "FAIL  self-test: no boundary net found in $source_spef"; exit 1; }
    expected[split]='^FAIL  partial/'
    described[split]="lane part of net $removed removed"
    wait_for_slot
    run_session lockstep slow $test_dir/lane_truncated.spef $test_dir/timing.truncated.log &
    wait_for_slot
    run_session lockstep slow $test_dir/lane_split.spef $test_dir/timing.split.log &
    wait
  else
    expected[limits]='^FAIL '
    described[limits]="limits tightened"
    cases=limits
    FLAT_SELF_TEST=1 run_session lockstep slow "$lane_spef" $test_dir/clocks.limits.log
  fi

  missed=""
  for case in $cases; do
    log=$test_dir/$kind.$case.log
    echo "self-test $case: ${described[$case]}"
    grep -E '^(PASS|FAIL|note|info|N/A) ' $log
    if [ "$(cat $log.status)" = 0 ] || ! grep -qE "${expected[$case]}" $log; then
      missed="$missed $case"
    fi
  done
  if [ -n "$missed" ]; then
    echo "SELF-TEST FAIL: $kind check passed a bad input:$missed"
    exit 1
  fi
  echo "SELF-TEST PASS: $kind check failed on each bad input ($cases)"
  exit 0
fi

# ##############################################################################
# Mode and corner sessions
# ##############################################################################
for mode in $modes; do
  for corner in $corners; do
    wait_for_slot
    run_session $mode $corner "$lane_spef" $log_dir/$kind.$mode.$corner.log &
  done
done
wait

# ##############################################################################
# Verdict
# ##############################################################################
failed=""
for mode in $modes; do
  for corner in $corners; do
    log=$log_dir/$kind.$mode.$corner.log
    grep -E '^(PASS|FAIL|note|info|N/A) ' $log
    status=$(cat $log.status)

    # A session that ends without its own verdict line has crashed or timed out.
    if ! grep -qE '^(FLAT|CLOCKS) ' $log; then
      echo "FAIL  $kind/$mode/$corner  session ended without a verdict (exit $status), see $log"
      failed="$failed $mode/$corner"
    elif [ "$status" != 0 ]; then
      failed="$failed $mode/$corner"
    fi
  done
done

if [ -n "$failed" ]; then
  echo "FLAT ${kind^^} FAIL:$failed"
  exit 1
fi
echo "FLAT ${kind^^} PASS"
