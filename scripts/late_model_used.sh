#!/usr/bin/env bash
# ==============================================================================
# late_model_used.sh     Late synchronizer model reached the sign-off bench
# ==============================================================================
# The model enters the sign-off bench build as a cell model, ahead of the
# RTL's sync_2ff (signoff/lanner_d2d_common.toml, [sim]). Should that order
# change, the runs would pass with nominal synchronizers, so every run whose
# plusargs select the model must show it delaying changes in its log.
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: $0 DESIGN_JSON BENCH_LOG_FOLDER"; exit 2; }
design=$1
logs=$2
[ -f "$design" ] || { echo "FAIL: $design missing"; exit 1; }
[ -d "$logs" ]   || { echo "FAIL: $logs missing"; exit 1; }

expected=$(python3 -c 'import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
print(sum("+late_sync=" in run for run in runs))' "$design") || { echo "FAIL: $design not read"; exit 1; }

found=0
failed=0
for log in "$logs"/run.*late_sync=*.log; do
  [ -f "$log" ] || continue
  found=$((found + 1))
  delayed=$(sed -n 's/^late_sync: .* delayed \([0-9]*\) of [0-9]* changes$/\1/p' "$log" | awk '{ n += $1 } END { print n + 0 }')
  if [ "$delayed" -eq 0 ]; then
    echo "FAIL  $(basename "$log"): the model delayed no change"
    failed=$((failed + 1))
  else
    echo "PASS  $(basename "$log"): $delayed changes delayed"
  fi
done

if [ "$found" -ne "$expected" ]; then
  echo "FAIL: $found run logs with the model, $expected runs select it in $design"
  exit 1
fi
[ "$failed" -eq 0 ] || exit 1
echo "LATE MODEL USED in $found runs"
