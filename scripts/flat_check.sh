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
  --self-test          run on a bad input and pass only if the check fails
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
export FLAT_REPORT_DIR=build/flatcheck/reports
log_dir=build/flatcheck/logs
mkdir -p $log_dir $FLAT_REPORT_DIR
make -s $LIB_DIR/.done || exit 1

# ##############################################################################
# Self-test inputs
# ##############################################################################
# Timing is given a lane SPEF cut off halfway, and the clock report limits
# tightened below any built tree.
if [ $self_test = 1 ]; then
  modes=lockstep
  corners=slow
  log_dir=build/flatcheck/self_test
  export FLAT_REPORT_DIR=$log_dir/reports
  mkdir -p $FLAT_REPORT_DIR
  if [ $kind = timing ]; then
    source_spef=$(corner_path "$lane_spef" slow)
    [ -s "$source_spef" ] || { echo "FAIL  self-test: no lane SPEF at $source_spef to cut"; exit 1; }
    lines=$(wc -l < "$source_spef")
    head -n $((lines / 2)) "$source_spef" > $log_dir/lane_truncated.spef
    lane_spef=$log_dir/lane_truncated.spef
  else
    export FLAT_SELF_TEST=1
  fi
fi

# ##############################################################################
# Sessions
# ##############################################################################
run_session() {
  local mode=$1 corner=$2
  local log=$log_dir/$kind.$mode.$corner.log
  FLAT_MODE=$mode FLAT_CORNER=$corner \
  FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$(corner_path "$top_spef" $corner) \
  FLAT_LANE_NETLIST=$lane_netlist FLAT_LANE_SPEF=$(corner_path "$lane_spef" $corner) \
    timeout ${FLAT_TIMEOUT:-1800} sta -no_splash -threads 1 -exit $script > $log 2>&1
  echo $? > $log.status
}

for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_session $mode $corner &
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

if [ $self_test = 1 ]; then
  if [ -n "$failed" ] && grep -qE '^FAIL ' $log_dir/$kind.lockstep.slow.log; then
    echo "SELF-TEST PASS: $kind check failed on its bad input"
    exit 0
  fi
  echo "SELF-TEST FAIL: $kind check passed a bad input"
  exit 1
fi

if [ -n "$failed" ]; then
  echo "FLAT ${kind^^} FAIL:$failed"
  exit 1
fi
echo "FLAT ${kind^^} PASS"
