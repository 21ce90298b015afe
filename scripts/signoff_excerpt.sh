#!/usr/bin/env bash
# ==============================================================================
# signoff_excerpt.sh    Short excerpt of a sign-off run's output for runs/
# ==============================================================================
# Usage: scripts/signoff_excerpt.sh RUN COMMAND LOG > runs/excerpts/RUN_....txt
#
# Keeps the check summary lines, their failing items and the verdict from the
# console output of `signoff run` (LOG), drops the first line (tool version
# and log folder), the notes, the figures line, the pending-row notes of
# the failing items and anything after the verdict line, and cuts every
# line at 260 characters. RUN and COMMAND
# name the run and the command in the excerpt's first line.
set -euo pipefail
[ $# -eq 3 ] || { echo "usage: $0 RUN COMMAND LOG" >&2; exit 2; }
run=$1
command=$2
log=$3
[ -s "$log" ] || { echo "no sign-off output at $log" >&2; exit 1; }
grep -q '^SIGNOFF ' "$log" || { echo "no verdict line in $log" >&2; exit 1; }

echo "# Generated from the sign-off command's output of run $run ($command)" \
     "by scripts/signoff_excerpt.sh, summary and failing items only, pending-row notes cut," \
     "lines cut at 260 characters."
tail -n +2 "$log" \
  | awk '{ print } /^SIGNOFF / { exit }' \
  | grep -v -e '^ *note: ' -e '^figures: ' \
  | sed -e 's/ \[open: .*\]$//' \
  | cut -c1-260
