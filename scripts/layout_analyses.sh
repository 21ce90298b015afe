#!/bin/bash
# ##############################################################################
# layout_analyses.sh    Scan flush with SDF, chain tables, drop maps, power split
# ##############################################################################
# The analyses of a signed-off layout that the sign-off command does not
# make, from the command's own output folders of both levels: SDF for each
# level at SS and FF (scripts/write_sdf.tcl), every scan chain flushed with
# them (scripts/scan_shift_sim, the top's own chains 40 to 47), the chain
# tables (scripts/scan_description.py), the static drop of each rail at the
# specification's budget (scripts/ir_map.tcl, 4 mW for each SRAM and the
# lane's own sign-off power for each lane at the top) with its maps
# (scripts/ir_image.py), and the power split by group and clock domain
# (scripts/power_split.tcl). Each step's log is kept under WORK/logs, and a
# step that fails, or whose output lacks its verdict, fails the script.
#
#   scripts/layout_analyses.sh --lane L --top T --run NAME [--work W] [--images DIR]

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/layout_analyses.sh --lane DIR --top DIR --run NAME [options]
  --lane DIR     the lane's sign-off output folder (layout/, parasitics/, power/, report.json)
  --top DIR      the top's sign-off output folder (also activity/)
  --run NAME     run named in the pictures' titles and file names
  --work DIR     results (default build/layout_analyses)
  --images DIR   drop map pictures (default WORK/images)
  --views DIR    lane timing views (default build/dvse_lane/final_views)
EOF
  exit 2
}

lane=""
top=""
run=""
work=build/layout_analyses
images=""
views=build/dvse_lane/final_views
while [ $# -gt 0 ]; do
  case $1 in
    --lane)   lane=$2; shift ;;
    --top)    top=$2; shift ;;
    --run)    run=$2; shift ;;
    --work)   work=$2; shift ;;
    --images) images=$2; shift ;;
    --views)  views=$2; shift ;;
    *) usage ;;
  esac
  shift
done
[ -n "$lane" ] && [ -n "$top" ] && [ -n "$run" ] || usage
images=${images:-$work/images}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p $work/logs $work/sdf $work/scan $work/ir $work/power $images

for file in $lane/layout/final.v $lane/layout/final.odb $lane/layout/final.def $lane/parasitics/SS.spef \
            $lane/parasitics/FF.spef $lane/parasitics/TT.spef $lane/power/instances.tsv $lane/report.json \
            $top/layout/final.v $top/layout/final.odb $top/layout/final.def $top/parasitics/SS.spef \
            $top/parasitics/FF.spef $top/parasitics/TT.spef $top/power/instances.tsv \
            $top/activity/activity.tcl $lane/activity/activity.tcl $views/dvse_lane_slow.lib $views/dvse_lane_fast.lib \
            $views/dvse_lane_typical.lib $views/dvse_lane.lef; do
  [ -s "$file" ] || { echo "missing input $file"; echo "LAYOUT ANALYSES FAIL"; exit 1; }
done

# The lane's own power at the workload, from its sign-off run
lane_mw=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
  $lane/report.json) || { echo "no power_mw in $lane/report.json"; echo "LAYOUT ANALYSES FAIL"; exit 1; }

failed=0
# step NAME VERDICT-PATTERN COMMAND...: runs the command, logs it, and
# passes only on exit 0 with the verdict line in its output
step() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/logs/$name.log
  "$@" > $log 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -Eq "$pattern" $log; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (exit $status, log $log)"
    tail -5 $log | sed 's/^/      /'
    failed=1
  fi
}

# step_fails NAME PATTERN COMMAND...: a self-test on a bad input, which
# passes only when the command fails with the pattern in its output
step_fails() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/logs/$name.log
  "$@" > $log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "$pattern" $log; then
    echo "PASS  $name (the bad input fails, as it must)"
  else
    echo "FAIL  $name (exit $status on a bad input, log $log)"
    failed=1
  fi
}

# ------------------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------------------
for corner in slow fast; do
  code=$([ $corner = slow ] && echo SS || echo FF)
  step sdf_lane_$code '^SDF DONE' env SDF_TOP=dvse_lane SDF_CORNER=$corner SDF_NETLIST=$lane/layout/final.v \
    SDF_SPEF=$lane/parasitics/$code.spef SDF_OUT=$work/sdf/dvse_lane.$code.sdf \
    sta -no_splash -threads 1 -exit scripts/write_sdf.tcl
  step sdf_top_$code '^SDF DONE' env SDF_TOP=dvse_top SDF_CORNER=$corner SDF_NETLIST=$top/layout/final.v \
    SDF_SPEF=$top/parasitics/$code.spef SDF_OUT=$work/sdf/dvse_top.$code.sdf \
    SDF_BLOCK_LIBS=$views/dvse_lane_$corner.lib \
    sta -no_splash -threads 1 -exit scripts/write_sdf.tcl
done

# ------------------------------------------------------------------------------
# Scan flush with SDF, and the chain tables
# ------------------------------------------------------------------------------
step scan_lane_SS '^scan_shift_sim: PASS' scripts/scan_shift_sim $lane/layout/final.v \
  --work $work/scan/lane_SS --sdf $work/sdf/dvse_lane.SS.sdf --sdf-delay max
step scan_lane_FF '^scan_shift_sim: PASS' scripts/scan_shift_sim $lane/layout/final.v \
  --work $work/scan/lane_FF --sdf $work/sdf/dvse_lane.FF.sdf --sdf-delay min
step scan_top_SS '^scan_shift_sim: PASS' scripts/scan_shift_sim $top/layout/final.v --chains 40-47 \
  --work $work/scan/top_SS --sdf $work/sdf/dvse_top.SS.sdf --sdf-delay max
step scan_top_FF '^scan_shift_sim: PASS' scripts/scan_shift_sim $top/layout/final.v --chains 40-47 \
  --work $work/scan/top_FF --sdf $work/sdf/dvse_top.FF.sdf --sdf-delay min
step_fails scan_self_test '^scan_shift_sim: FAIL' scripts/scan_shift_sim --self-test sdf --work $work/scan/self_test
step chains_lane ' chains, ' python3 scripts/scan_description.py $lane/layout/final.v dvse_lane \
  $work/scan/dvse_lane.scan.txt
step chains_top ' chains, ' python3 scripts/scan_description.py $top/layout/final.v dvse_top \
  $work/scan/dvse_top.scan.txt

# ------------------------------------------------------------------------------
# Static drop per rail
# ------------------------------------------------------------------------------
for net in VDD VSS; do
  step ir_lane_$net '^IR DONE' env IR_ODB=$lane/layout/final.odb IR_POWER=$lane/power/instances.tsv IR_NET=$net \
    IR_VOLTS=0.63 IR_SRAM_MW=4.0 IR_OUT=$work/ir/dvse_lane.$net.voltage.csv \
    openroad -no_splash -threads 1 -exit scripts/ir_map.tcl
  step ir_top_$net '^IR DONE' env IR_ODB=$top/layout/final.odb IR_POWER=$top/power/instances.tsv IR_NET=$net \
    IR_VOLTS=0.63 IR_SRAM_MW=4.0 IR_BLOCK_MW=$lane_mw IR_OUT=$work/ir/dvse_top.$net.voltage.csv \
    openroad -no_splash -threads 1 -exit scripts/ir_map.tcl
done
title=$(echo "$run" | tr a-z A-Z)
step ir_image_top '^Map ' python3 scripts/ir_image.py $work/ir/dvse_top.VDD.voltage.csv \
  $work/ir/dvse_top.VSS.voltage.csv $images/dvse_top_${run}_ir_drop.png --def $top/layout/final.def \
  --lef $views/dvse_lane.lef --lef $kit/lef/fakeram_256x128.lef \
  --volts 0.63 --budget-mv 12.6 --scale 2.5 --block 'u_lane_\d+' --block '.*u_ram' \
  --title "DVSE_TOP STATIC DROP, 4 mW PER SRAM, RUN $title"
step ir_image_lane '^Map ' python3 scripts/ir_image.py $work/ir/dvse_lane.VDD.voltage.csv \
  $work/ir/dvse_lane.VSS.voltage.csv $images/dvse_lane_${run}_ir_drop.png --def $lane/layout/final.def \
  --volts 0.63 --budget-mv 6.3 --scale 6 --title "DVSE_LANE STATIC DROP, RUN $title"

# ------------------------------------------------------------------------------
# Power split
# ------------------------------------------------------------------------------
step power_top '^POWER DONE' env POWER_TOP=dvse_top POWER_MODE=lockstep POWER_NETLIST=$top/layout/final.v \
  POWER_SPEF=$top/parasitics/TT.spef POWER_ACTIVITY=$top/activity/activity.tcl \
  POWER_BLOCK_LIBS=$views/dvse_lane_typical.lib \
  POWER_ADDED_MW="fakeram_256x128=4.0 dvse_lane=$lane_mw" \
  POWER_OUT=$work/power/dvse_top.lockstep.tsv \
  sta -no_splash -threads 1 -exit scripts/power_split.tcl

step power_lane '^POWER DONE' env POWER_TOP=dvse_lane POWER_MODE=lockstep POWER_NETLIST=$lane/layout/final.v \
  POWER_SPEF=$lane/parasitics/TT.spef POWER_ACTIVITY=$lane/activity/activity.tcl \
  POWER_OUT=$work/power/dvse_lane.lockstep.tsv \
  sta -no_splash -threads 1 -exit scripts/power_split.tcl

if [ $failed -ne 0 ]; then
  echo "LAYOUT ANALYSES FAIL"
  exit 1
fi
echo "LAYOUT ANALYSES PASS: $work"
