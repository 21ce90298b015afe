#!/bin/bash
# ############################################################################
# mux_scan_proof.sh    In scan_mode the clock mux passes clock_0 alone
# ############################################################################
# Proves, for the lane clock mux (rtl/dvse_clock_mux.sv) with the kit cells'
# Liberty functions, that while scan_mode is high clock_out equals clock_0
# for every state of the four enable flops and every value of select,
# force_0, the resets and clock_1. The flops' outputs are free variables of
# the proof (the flops are removed and their outputs left undriven), so whatever a flop captures in shift,
# on time or an edge early, cannot reach the lane clock. This is the proof
# that the flat check's shift exception on the paths into the mux legs'
# first stages rests on (scripts/flat_load.tcl, Lane exceptions).
#
# The script then runs the same proof on a copy of the mux whose leg-0
# scan override is an AND in place of the OR, which must fail, so that a
# proof that cannot fail is never read as a pass.
#
#   scripts/mux_scan_proof.sh        prints MUX SCAN PROOF PASS or FAIL

set -uo pipefail
cd "$(dirname "$0")/.."

build=build/mux_scan_proof
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p $build

# Run-time copies of the kit's Liberty files, unpacked where they are packed
cells=""
for name in asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120 asap7sc7p5t_INVBUF_RVT_TT_nldm_220122 \
            asap7sc7p5t_SEQ_RVT_TT_nldm_220123; do
  if [ -f $lib/$name.lib ]; then
    cp $lib/$name.lib $build/$name.lib
  elif [ -f $lib/$name.lib.gz ]; then
    gunzip -c $lib/$name.lib.gz > $build/$name.lib
  else
    echo "missing kit Liberty $name"
    echo "MUX SCAN PROOF FAIL"
    exit 1
  fi
  cells="$cells $build/$name.lib"
done
gates="$build/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib $build/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib"
flops=$build/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# One proof: prints PROVED or FAILED, and the log's last lines otherwise
prove() {
  local rtl=$1 log=$2
  {
    # Gates with their functions, flops as black boxes
    for cell in $gates; do echo "read_liberty -ignore_miss_func $cell"; done
    echo "read_liberty -lib $flops"
    echo "read_verilog -sv $rtl"
    echo "hierarchy -top dvse_clock_mux"
    echo "proc; flatten"
    # The four enable flops go, and their outputs stay undriven: free
    # variables of the proof.
    echo "select -assert-count 4 t:DFF*"
    echo "delete t:DFF*"
    echo "opt_clean"
    echo "sat -set scan_mode 1 -prove clock_out clock_0 -show-inputs -show-outputs -verify"
  } > $log.ys
  if yosys -q -l $log $log.ys > /dev/null 2>&1; then
    echo PROVED
  elif grep -q "SAT proof finished - model found: FAIL" $log; then
    echo FAILED
  else
    echo "ERROR"
  fi
}

status=0
result=$(prove rtl/dvse_clock_mux.sv $build/mux.log)
echo "clock_out == clock_0 while scan_mode is high: $result"
if [ "$result" != PROVED ]; then
  tail -20 $build/mux.log
  status=1
fi

# The bad input: leg 0's scan override as an AND, so the flops decide again
sed 's/OR2x2_ASAP7_75t_R u_leg_0_test/AND2x2_ASAP7_75t_R u_leg_0_test/' rtl/dvse_clock_mux.sv \
  > $build/dvse_clock_mux_bad.sv
if cmp -s rtl/dvse_clock_mux.sv $build/dvse_clock_mux_bad.sv; then
  echo "the bad copy did not change the mux"
  status=1
else
  bad=$(prove $build/dvse_clock_mux_bad.sv $build/mux_bad.log)
  echo "same proof on a mux with an AND leg-0 override (must fail): $bad"
  if [ "$bad" != FAILED ]; then
    tail -20 $build/mux_bad.log
    status=1
  fi
fi

if [ $status -ne 0 ]; then
  echo "MUX SCAN PROOF FAIL"
  exit 1
fi
echo "MUX SCAN PROOF PASS"
