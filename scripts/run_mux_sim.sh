#!/bin/bash
# ############################################################################
# run_mux_sim.sh    Clock mux switching simulation at the top level
# ############################################################################

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/mux_sim
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
seeds=${MUX_SIM_SEEDS:-"1 2 3"}
mkdir -p $build

# Run-time SRAM model: the kit's model ORs each write into the old word
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v \
  > $build/fakeram_256x128.v
grep -q 'mem\[addr_in\] <= wd_in;' $build/fakeram_256x128.v

# ############################################################################
# Build
# ############################################################################
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -j 8 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTIDRIVEN \
  --top-module clock_mux_tb --Mdir $build/obj -o clock_mux_tb \
  $rtl tb/dvse_tb_pkg.sv tb/dvse_tb_if.sv tb/dvse_tb_test_pkg.sv tb/clock_mux_tb.sv \
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $build/fakeram_256x128.v \
  > $build/build.log 2>&1 || { tail -20 $build/build.log; echo "MUX SIM FAIL build"; exit 1; }

# ############################################################################
# Runs
# ############################################################################
# Each seed moves the pin_clk and apb_clk phases and the switch times.
shortest=""
status=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  $build/obj/clock_mux_tb +seed=$seed > $log 2>&1 || true
  figure=$(sed -n 's/^FIGURE mux_min_pulse_ps //p' $log)
  echo "seed $seed: $(grep -E '^shortest pulse' $log || true)"
  if ! grep -q '^MUX SIM PASS' $log || [ -z "$figure" ]; then
    grep -E 'CHECK FAILED|MUX SIM FAIL|Error' $log | head -10
    status=1
  fi
  if [ -n "$figure" ] && { [ -z "$shortest" ] || [ "$figure" -lt "$shortest" ]; }; then
    shortest=$figure
  fi
done

echo "FIGURE mux_min_pulse_ps ${shortest:-0}"
if [ $status -ne 0 ] || [ -z "$shortest" ] || [ "$shortest" -lt 400 ]; then
  echo "MUX SIM FAIL"
  exit 1
fi
echo "MUX SIM PASS"
