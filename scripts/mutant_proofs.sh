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
)

# Internal wires that a proof file reads beside the registers
declare -A observe=(
  [dvse_lane_csr]="w:take"
  [dvse_csr]=""
  [dvse_apb_slave]=""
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
      files="$files $work/trees/$tree/rtl/$file"
    done
    cat > $side.ys <<EOF
read_slang --top $top -j 1 $files
hierarchy -top $top
proc
memory
flatten
opt_clean
rename $top $side
write_json ${side}_ports.json
techmap -map $proofs/tick_map.v t:\$dff
expose -dff -cut
${observe[$top]:+expose ${observe[$top]}}
write_json ${side}_state.json
write_rtlil $side.il
EOF
    if ! yosys -q -l $side.log $side.ys > /dev/null 2>&1; then
      echo "UNDECIDED yosys failed on the $side copy ($folder/$side.log)" > verdict
      cd "$root"
      return
    fi
  done

  if ! python3 "$root/scripts/mutant_miter.py" --ports gold_ports.json --gold gold_state.json \
       --gate gate_state.json --output miter.svh > miter.log 2>&1; then
    echo "UNDECIDED miter not built: $(tail -1 miter.log)" > verdict
    cd "$root"
    return
  fi

  local depth=""
  local engine="abc pdr"
  if [ $mode = cover ]; then
    depth="depth 40"
    engine="smtbmc yices"
  fi
  cat > proof.sby <<EOF
[options]
mode $mode
$depth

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

# Runs the given proofs, at most $jobs at once
batch() {
  local count=0
  while [ $# -gt 0 ]; do
    prove $1 $2 $3 $4 $5 "$6" &
    shift 6
    count=$((count + 1))
    if [ $count -eq $jobs ]; then
      wait
      count=0
    fi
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
for patch in lane_13 top_100 top_103 top_18 lane_7 bad_lane_count_select bad_lane_format_decode bad_top_lane_timer; do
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
# The cover run shows what the input rules leave reachable.
batch \
  lane_handshake dvse_lane_csr original original prove "-DHANDSHAKE_STAGE" \
  lane_reach     dvse_lane_csr original original cover "-DCOVER_STAGE" \
  top_100        dvse_csr      original top_100  prove ""
batch \
  lane_13        dvse_lane_csr original lane_13  prove "" \
  top_103        dvse_lane_csr original top_103  prove "" \
  bad_select     dvse_lane_csr original bad_lane_count_select prove ""
batch \
  bad_decode     dvse_lane_csr  original bad_lane_format_decode prove "" \
  bad_top        dvse_csr       original bad_top_lane_timer prove "" \
  top_18         dvse_apb_slave original top_18   prove ""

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

# Not provable at module level: reported, not counted
result=$(verdict top_18)
case ${result%% *} in
  FAIL) line "NOT PROVED" top 18 "dvse_apb_slave, request_address[0] cleared after the setup edge: the module's outputs differ, ${result#* }" ;;
  PASS) line "PROVED" top 18 "dvse_apb_slave, request_address[0] cleared after the setup edge: ${result#* }" ;;
  *)    line "UNDECIDED" top 18 "dvse_apb_slave, request_address[0] cleared after the setup edge: ${result#* }"; status=1 ;;
esac
line "NOT PROVED" lane 7 "dvse_fail_record, row 4 clock gate on the inverted clock: not attempted, the argument is half-cycle timing of the row flops and the gate latch, which a zero-delay proof with free inputs cannot decide"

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

case ${reach%% *} in
  PASS) line "REACHED" lane - "lane register input rules: ${reach#* }" ;;
  *)    line "UNREACHED" lane - "lane register input rules: ${reach#* }"; status=1 ;;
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
