#!/usr/bin/env bash
# ============================================================================
# run.sh  Far-die stops of module B after each tag's early flits
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${TAG_STOPS_BUILD:-$root/build/tag_stops}"
args="+seed=1"
limit=900
fault=tests/cases/rx_tracker_tag_compare_stuck.patch
cd "$root"

# With --fault, the planted tracker fault is run as well and must fail.
with_fault=0
if [[ ${1:-} == --fault ]]; then
  with_fault=1
elif [[ $# -gt 0 ]]; then
  echo "FAIL: unknown argument $1 (only --fault)"
  exit 1
fi

for tool in verilator patch python3 timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
bench=(tb/d2d_pkg.sv tb/far_die.sv tests/tag_stops/tag_stops_tb.sv)
models=(sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v tests/unit/cells/HB1xp67_ASAP7_75t_L.v)
for file in "${bench[@]}" "${models[@]}" design.json "$fault"; do
  [[ -f $file ]] || { echo "FAIL: $file missing"; exit 1; }
done
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

# build DIR OUT: the design from DIR with this bench
build() {
  local dir=$1 out=$2
  local file
  for file in "${rtl[@]}"; do
    [[ -f $dir/$file ]] || { echo "FAIL: $dir/$file missing"; return 1; }
  done
  mkdir -p "$out"
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --Mdir "$out" \
       --top-module tag_stops_tb "${models[@]}" "${rtl[@]/#/$dir/}" "${bench[@]}" \
       -o sim > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL: build in $out"
    return 1
  fi
}

# run OUT [PLUSARGS]: BENCH PASS, the BENCH FAIL line, or what went wrong
run() {
  local out=$1 extra=${2:-}
  local code=0
  # shellcheck disable=SC2086
  timeout "$limit" "$out/sim" $args $extra > "$out/run.log" 2>&1 || code=$?
  if [[ $code -ne 0 ]]; then
    echo "crash or time-out (exit $code)"
  elif grep -q 'BENCH FAIL' "$out/run.log"; then
    grep -m1 'BENCH FAIL' "$out/run.log"
  elif [[ $(grep -v '^- ' "$out/run.log" | grep -v '^$' | tail -1) == "BENCH PASS" ]]; then
    echo "BENCH PASS"
  else
    echo "no verdict"
  fi
}

status=0

# Design as it stands
build "$root" "$build/design" || exit 1
result=$(run "$build/design")
grep '^tag stops' "$build/design/run.log" || true
printf '%-36s %s\n' "design" "$result"
[[ $result == "BENCH PASS" ]] || status=1

# Planted tracker fault on a copy of rtl/
if [[ $with_fault -eq 1 ]]; then
  copy="$build/fault"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  patch -s -p0 -d "$copy" < "$fault" || { echo "FAIL: $fault does not apply"; exit 1; }
  build "$copy" "$copy/out" || exit 1
  # The fault stands for the sign-off's netlist mutant, which carries no
  # assertions. With them, the tracker's own check that a flit arrives once
  # per tag stops the run at tag 48's first DATA0, whatever the stops do.
  result=$(run "$copy/out" +verilator+noassert)
  printf '%-36s %s\n' "$(basename "$fault" .patch)" "$result"
  [[ $result == BENCH\ FAIL* ]] || { echo "FAIL: the planted fault was not caught"; status=1; }
fi

if [[ $status -eq 0 ]]; then
  echo "TAG STOPS PASS"
else
  echo "TAG STOPS FAIL"
fi
exit $status
