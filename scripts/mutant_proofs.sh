#!/bin/bash
# ############################################################################
# mutant_proofs.sh    Equivalence proofs of the surviving RTL mutants
# ############################################################################

set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
proofs=$root/tests/mutant_proofs

work=build/mutant_proofs
limit=600
jobs=3
induction_depth=8
while [ $# -gt 0 ]; do
  case $1 in
    --work)    work=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --jobs)    jobs=$2; shift 2 ;;
    *)         echo "usage: scripts/mutant_proofs.sh [--work DIR] [--timeout SECONDS] [--jobs 1-3]"; exit 2 ;;
  esac
done
if ! [[ $jobs =~ ^[1-3]$ ]]; then
  echo "--jobs takes 1, 2 or 3"
  exit 2
fi

# yosys-abc writes its temporary files there
export TMPDIR=/tmp
started=$(date +%s)
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/trees" "$work/runs"
mkdir -p "$work/trees" "$work/runs"

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
declare -A sources=(
  [dvse_lane_csr]="dvse_pkg.sv dvse_sync.sv dvse_lane_csr.sv"
  [dvse_csr]="dvse_pkg.sv dvse_sync.sv dvse_csr.sv"
  [dvse_apb_slave]="dvse_sync.sv dvse_apb_slave.sv"
  [dvse_apb_csr_pair]="dvse_pkg.sv dvse_sync.sv dvse_apb_slave.sv dvse_csr.sv proof:dvse_apb_csr_pair.sv"
  [dvse_fail_record]="dvse_pkg.sv dvse_sync.sv dvse_clock_gate.sv dvse_fail_record.sv proof:icg_model.sv"
)

# How a module's clocks are modelled. tick: every flop runs on a rising edge
# of a clock port, each proof step marks the edges it holds (tick_map.v), and
# both copies start from one arbitrary state (scripts/mutant_miter.py).
# signals: gated clocks, falling edges and latches, so every clock is a signal
# that may change in any step (sby multiclock), every flop and latch is
# exposed, and both copies start from one arbitrary state
# (scripts/mutant_miter.py --signals).
declare -A clocking=(
  [dvse_lane_csr]=tick
  [dvse_csr]=tick
  [dvse_apb_slave]=tick
  [dvse_apb_csr_pair]=tick
  [dvse_fail_record]=signals
)

# Internal wires that a proof file reads beside the registers
declare -A observe=(
  [dvse_lane_csr]="w:take"
  [dvse_csr]=""
  [dvse_apb_slave]=""
  [dvse_apb_csr_pair]="w:u_csr.request_new"
  [dvse_fail_record]=""
)

# Outputs that the proof file compares itself, only in the steps where they
# are read
declare -A qualified=(
  [dvse_lane_csr]=""
  [dvse_csr]=""
  [dvse_apb_slave]=""
  [dvse_apb_csr_pair]="cfg_addr cfg_write cfg_wdata"
  [dvse_fail_record]="record_data"
)

# Registers that the mutant may make differ, where the proof runs by
# induction on the equality of all the others (the proof file relates them)
declare -A differ=(
  [dvse_apb_csr_pair]="u_apb_slave.request_address u_csr.access_address u_csr.access_register"
  [dvse_fail_record]="g_row[4].word g_row[4].u_row_gate.u_gate.enable_latched"
)

# ----------------------------------------------------------------------------
# Source trees
# ----------------------------------------------------------------------------
# One copy of rtl/ per patch, so rtl/ itself is never touched
tree() {
  local name=$1 patch=${2:-}
  mkdir -p "$work/trees/$name"
  cp -r rtl "$work/trees/$name/rtl"
  if [ -n "$patch" ]; then
    if ! patch -s -p1 -d "$work/trees/$name" < "$proofs/$patch" > "$work/trees/$name.patch.log" 2>&1; then
      echo "patch $patch does not apply"
      return 1
    fi
    if diff -rq rtl "$work/trees/$name/rtl" > /dev/null; then
      echo "patch $patch changes nothing"
      return 1
    fi
  fi
}

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------
# prove RUN MODULE ORIGINAL MUTANT MODE DEFINES: writes RUN/verdict as
# "PASS|FAIL|UNDECIDED detail"
prove() {
  local run=$1 top=$2 original=$3 mutant=$4 mode=$5 defines=$6
  local folder=$work/runs/$run
  mkdir -p "$folder"
  cd "$folder"

  local side tree files
  for side in gold gate; do
    tree=$original
    [ $side = gate ] && tree=$mutant
    files=""
    for file in ${sources[$top]}; do
      # proof: names a proof-only wrapper, the same in both copies
      case $file in
        proof:*) files="$files $proofs/${file#proof:}" ;;
        *)       files="$files $work/trees/$tree/rtl/$file" ;;
      esac
    done
    cat > $side.ys <<EOF
read_slang --top $top -j 1 $files
hierarchy -top $top
proc
memory
flatten
opt_clean
rename $top $side
EOF
    if [ ${clocking[$top]} = tick ]; then
      cat >> $side.ys <<EOF
write_json ${side}_ports.json
techmap -map $proofs/tick_map.v t:\$dff
expose -dff -cut
${observe[$top]:+expose ${observe[$top]}}
write_json ${side}_state.json
EOF
    else
      cat >> $side.ys <<EOF
write_json ${side}_ports.json
expose -dff
write_json ${side}_state.json
EOF
    fi
    echo "write_rtlil $side.il" >> $side.ys
    if ! yosys -q -l $side.log $side.ys > /dev/null 2>&1; then
      echo "UNDECIDED yosys failed on the $side copy ($folder/$side.log)" > verdict
      cd "$root"
      return
    fi
  done

  local options="" model=""
  if [ ${clocking[$top]} = signals ]; then
    options="multiclock on"
    model="--signals"
  fi
  if ! python3 "$root/scripts/mutant_miter.py" --ports gold_ports.json --gold gold_state.json \
       --gate gate_state.json --output miter.svh $model ${qualified[$top]:+--qualified ${qualified[$top]}} \
       ${differ[$top]:+--equal-state ${differ[$top]}} > miter.log 2>&1; then
    echo "UNDECIDED miter not built: $(tail -1 miter.log)" > verdict
    cd "$root"
    return
  fi

  local depth=""
  local engine="abc pdr"
  if [ $mode = cover ]; then
    depth="depth 40"
    engine="smtbmc yices"
  elif [ $mode = induct ]; then
    # k-induction, over the register equalities that the miter asserts
    depth="depth $induction_depth"
    engine="smtbmc yices"
  fi
  cat > proof.sby <<EOF
[options]
mode ${mode/induct/prove}
$depth
$options

[engines]
$engine

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv -formal $defines ${top}_proof.sv
prep -top ${top}_proof

[files]
gold.il
gate.il
miter.svh
$proofs/${top}_proof.sv
EOF

  local begin=$(date +%s)
  timeout $limit sby -f proof.sby > sby.log 2>&1
  local code=$?
  local seconds=$(( $(date +%s) - begin ))

  if grep -q "Resizing cell port" proof/model/design.log 2>/dev/null; then
    echo "UNDECIDED proof file ports do not match the module" > verdict
  elif [ $code -eq 124 ]; then
    echo "UNDECIDED timed out after $seconds s" > verdict
  elif grep -q "DONE (PASS" sby.log; then
    local frame=$(grep -ohE "Proved output [0-9]+ in frame [0-9]+" proof/engine_0/logfile.txt 2>/dev/null | awk '{print $NF}' | sort -n | tail -1)
    if [ $mode = cover ]; then
      echo "PASS $(grep -c 'reached cover statement' sby.log) cases reached within 40 steps ($engine, $seconds s)" > verdict
    elif [ $mode = induct ]; then
      echo "PASS k-induction at depth $induction_depth ($engine, $seconds s)" > verdict
    else
      echo "PASS $engine, converged at frame ${frame:-0}, $seconds s" > verdict
    fi
  elif grep -q "DONE (FAIL" sby.log; then
    if [ $mode = cover ]; then
      echo "FAIL $(grep -c 'Unreached cover statement' sby.log) cases unreachable within 40 steps ($seconds s)" > verdict
    else
      local failed=$(grep -m1 -oE "failed assertion .* at [^ ]+:[0-9.-]+ step [0-9]+" sby.log)
      local place=$(echo "$failed" | grep -oE "[^ /]+\.(svh|sv):[0-9]+" | tail -1)
      local step=$(echo "$failed" | grep -oE "step [0-9]+$")
      local check=$(sed -n "${place##*:}p" "proof/src/${place%%:*}" 2>/dev/null | sed 's/^ *//')
      echo "FAIL counterexample at $step, $check ($engine, $seconds s)" > verdict
    fi
  else
    echo "UNDECIDED sby ended without a verdict after $seconds s ($folder/sby.log)" > verdict
  fi
  cd "$root"
}

# Runs the given proofs, at most $jobs at once, each starting as soon as one
# ends. No proof reads another's result; the verdicts are combined below.
batch() {
  while [ $# -gt 0 ]; do
    while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
      wait -n
    done
    prove $1 $2 $3 $4 $5 "$6" &
    shift 6
  done
  wait
}

verdict() {
  cat "$work/runs/$1/verdict" 2>/dev/null || echo "UNDECIDED no verdict"
}

# line VERDICT LEVEL NUMBER TEXT
line() {
  report+=("$(printf '%-11s %-4s %-4s %s' "$1" "$2" "$3" "$4")")
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
status=0
report=()
tree original > /dev/null || exit 1
for patch in lane_13 top_100 top_103 top_18 lane_7 bad_lane_count_select bad_lane_format_decode bad_top_lane_timer \
             bad_apb_address bad_lane_row_gate; do
  if ! problem=$(tree $patch $patch.patch); then
    line "UNDECIDED" - - "$problem"
    status=1
  fi
done

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The lane register proofs run in two stages. The handshake lemma is proved on
# the original against itself, then assumed where both copies are compared.
# The cover runs show what the input rules leave reachable.
#
# Top mutant 18 runs in the APB slave joined to the top registers: the
# capture lemma on the original, then the comparison that assumes it, and two
# runs that must fail: the lemma with too slow a core_clk, and the comparison
# with a slave that clears the bit at the setup edge.
#
# Lane mutant 7 runs in the record FIFO with every clock as a signal (a gated
# clock, the gate's latch and a falling edge), by induction, with a changed
# row gate that must fail. The longest runs start first.
batch \
  lane_7         dvse_fail_record  original lane_7   induct "" \
  top_103        dvse_lane_csr     original top_103  prove "" \
  lane_13        dvse_lane_csr     original lane_13  prove "" \
  bad_row_gate   dvse_fail_record  original bad_lane_row_gate induct "" \
  bad_decode     dvse_lane_csr     original bad_lane_format_decode prove "" \
  top_100        dvse_csr          original top_100  prove "" \
  lane_handshake dvse_lane_csr     original original prove "-DHANDSHAKE_STAGE" \
  bad_top        dvse_csr          original bad_top_lane_timer prove "" \
  bad_ratio      dvse_apb_csr_pair original original prove "-DLEMMA_STAGE -DCORE_EDGES=2" \
  top_18_lemma   dvse_apb_csr_pair original original induct "-DLEMMA_STAGE" \
  top_18         dvse_apb_csr_pair original top_18   induct "" \
  bad_select     dvse_lane_csr     original bad_lane_count_select prove "" \
  lane_7_reach   dvse_fail_record  original lane_7   cover "-DCOVER_STAGE" \
  top_18_reach   dvse_apb_csr_pair original top_18   cover "-DCOVER_STAGE" \
  lane_reach     dvse_lane_csr     original original cover "-DCOVER_STAGE" \
  bad_address    dvse_apb_csr_pair original bad_apb_address prove ""

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
handshake=$(verdict lane_handshake)
reach=$(verdict lane_reach)

# Lane register mutants: both stages must pass
lane_proof() {
  local level=$1 number=$2 run=$3 text=$4
  local equivalence=$(verdict $run)
  local word="UNDECIDED"
  case "${handshake%% *} ${equivalence%% *}" in
    "PASS PASS") word="PROVED" ;;
    *FAIL*)      word="NOT PROVED" ;;
  esac
  line "$word" $level $number "$text: handshake lemma ${handshake#* }; equivalence ${equivalence#* }"
  [ "$word" = PROVED ]
}

lane_proof lane 13 lane_13 "dvse_lane_csr, lane_addr[5] ignored in the FORMAT1 decode" || status=1

result=$(verdict top_100)
case ${result%% *} in
  PASS) line "PROVED" top 100 "dvse_csr, lane_timer[7] inverted for every reader: ${result#* }" ;;
  FAIL) line "NOT PROVED" top 100 "dvse_csr, lane_timer[7] inverted for every reader: ${result#* }"; status=1 ;;
  *)    line "UNDECIDED" top 100 "dvse_csr, lane_timer[7] inverted for every reader: ${result#* }"; status=1 ;;
esac

lane_proof top 103 top_103 "dvse_lane_csr, count_select loaded in cycles without an access" || status=1

# Top mutant 18: both stages must pass
lemma=$(verdict top_18_lemma)
result=$(verdict top_18)
word="UNDECIDED"
case "${lemma%% *} ${result%% *}" in
  "PASS PASS") word="PROVED" ;;
  *FAIL*)      word="NOT PROVED" ;;
esac
line "$word" top 18 "dvse_apb_slave with dvse_csr, request_address[0] cleared after the setup edge, at least 3 core_clk edges in each apb_clk period: capture lemma ${lemma#* }; equivalence ${result#* }"
[ "$word" = PROVED ] || status=1
result=$(verdict lane_7)
case ${result%% *} in
  PASS) line "PROVED" lane 7 "dvse_fail_record, row 4 clock gate on the inverted clock: ${result#* }" ;;
  FAIL) line "NOT PROVED" lane 7 "dvse_fail_record, row 4 clock gate on the inverted clock: ${result#* }"; status=1 ;;
  *)    line "UNDECIDED" lane 7 "dvse_fail_record, row 4 clock gate on the inverted clock: ${result#* }"; status=1 ;;
esac

# Controls: each must fail with a counterexample
control() {
  local run=$1 text=$2
  local result=$(verdict $run)
  case ${result%% *} in
    FAIL) line "NOT PROVED" bad - "$text: ${result#* } (as required)" ;;
    PASS) line "PROVED" bad - "$text: ${result#* } (must fail)"; status=1 ;;
    *)    line "UNDECIDED" bad - "$text: ${result#* } (must fail)"; status=1 ;;
  esac
}

control bad_select "bad_lane_count_select.patch, lane register proof"
control bad_decode "bad_lane_format_decode.patch, lane register proof"
control bad_top "bad_top_lane_timer.patch, top register proof"
control bad_ratio "capture lemma with 2 core_clk edges in an apb_clk period"
control bad_address "bad_apb_address.patch, APB slave and top register proof"
control bad_row_gate "bad_lane_row_gate.patch, record FIFO proof"

case ${reach%% *} in
  PASS) line "REACHED" lane - "lane register input rules: ${reach#* }" ;;
  *)    line "UNREACHED" lane - "lane register input rules: ${reach#* }"; status=1 ;;
esac
reach=$(verdict lane_7_reach)
case ${reach%% *} in
  PASS) line "REACHED" lane - "record FIFO input rules: ${reach#* }" ;;
  *)    line "UNREACHED" lane - "record FIFO input rules: ${reach#* }"; status=1 ;;
esac
reach=$(verdict top_18_reach)
case ${reach%% *} in
  PASS) line "REACHED" top - "APB slave and top register input rules: ${reach#* }" ;;
  *)    line "UNREACHED" top - "APB slave and top register input rules: ${reach#* }"; status=1 ;;
esac

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
seconds=$(( $(date +%s) - started ))
{
  echo "Mutant equivalence proofs, scripts/mutant_proofs.sh"
  echo "Checkout   $(git -C "$root" rev-parse --short HEAD 2>/dev/null)"
  echo "Finished   $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "Run time   $seconds s, at most $jobs proofs at once, $limit s limit each"
  echo "Tools      $(yosys -V | head -1)"
  echo "           $(sby --version 2>&1 | head -1), $(yices-smt2 --version | head -1)"
  echo "           $(yosys-abc -c version 2>&1 | grep "UC Berkeley" | head -1)"
  echo
  printf '%s\n' "${report[@]}"
  echo
  if [ $status -eq 0 ]; then
    echo "MUTANT PROOFS PASS"
  else
    echo "MUTANT PROOFS FAIL"
  fi
} | tee "$work/RESULT.txt"

exit $status
