#!/usr/bin/env bash
# ============================================================================
# run.sh  Top-level bench runs with the late synchronizer model
# ============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 [--expect-fail] [--fail-text TEXT] [--design-runs] [--quick] [--out DIR] SOURCE [PLUSARGS ...]"
  echo "       a run given as fail:PLUSARGS is expected to fail, as every run is with --expect-fail"
  echo "       --quick compiles without optimization: a third of the build time, runs about eight times slower"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
model="$here/sync_2ff_late.sv"

expect_fail=0
fail_text=""
design_runs=0
optimize=-O1
out=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --expect-fail) expect_fail=1 ;;
    --design-runs) design_runs=1 ;;
    --quick)       optimize=-O0 ;;
    --fail-text)   [[ $# -ge 2 ]] || usage; fail_text=$2; shift ;;
    --out)         [[ $# -ge 2 ]] || usage; out=$2; shift ;;
    *)             usage ;;
  esac
  shift
done
[[ $# -ge 1 ]] || usage
source_dir=$(cd "$1" && pwd)
shift
runs=("$@")

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in verilator python3 timeout make g++ awk; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for file in "$model" "$source_dir/design.json" "$source_dir/rtl/sync_2ff.v"; do
  [[ -f $file ]] || { echo "FAIL: $file missing"; exit 1; }
done

design_list() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2])))' \
    "$source_dir/design.json" "$1"
}

mapfile -t rtl_files < <(design_list 'd["files"]')
mapfile -t bench_files < <(design_list 'd["bench"]["files"]')
mapfile -t macro_models < <(cd "$source_dir" && ls sim/*.v)
seconds=$(design_list '[str(d["bench"]["seconds"])]')
timescale=$(design_list '[d["bench"]["timescale"]]')
if [[ $design_runs -eq 1 ]]; then
  mapfile -t design_plusargs < <(design_list 'd["bench"]["plusargs"]')
  runs=("${design_plusargs[@]}" "${runs[@]}")
fi
[[ ${#runs[@]} -gt 0 ]] || { echo "FAIL: no runs given"; exit 1; }
[[ ${#macro_models[@]} -gt 0 ]] || { echo "FAIL: no macro models in $source_dir/sim"; exit 1; }

# The model goes first, as in the sign-off bench build: Verilator keeps the
# first of two modules with one name, so its sync_2ff stands in for the RTL's.
sources=("$model")
for file in "${macro_models[@]}" "${rtl_files[@]}" "${bench_files[@]}"; do
  [[ -f $source_dir/$file ]] || { echo "FAIL: $source_dir/$file missing"; exit 1; }
  sources+=("$source_dir/$file")
done
[[ " ${rtl_files[*]} " == *" rtl/sync_2ff.v "* ]] || { echo "FAIL: rtl/sync_2ff.v is not in design.json"; exit 1; }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Flags of the sign-off bench build, as a binary on four jobs
out=${out:-$source_dir/build/late_sync}
mkdir -p "$out"
out=$(cd "$out" && pwd)
build_start=$EPOCHREALTIME
if ! (cd "$source_dir" && verilator --binary --timing -j 4 --timescale "$timescale" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --output-groups 4 --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=$optimize OPT_GLOBAL=$optimize OPT_SLOW=$optimize" \
      --Mdir "$out/obj" --top-module lanner_d2d_tb -o bench "${sources[@]}") > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL: build"
  exit 1
fi
awk -v from="$build_start" -v to="$EPOCHREALTIME" -v dir="$out" 'BEGIN { printf "build %s: %.0f s\n", dir, to - from }'

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The verdict is the last line of the bench, after Verilator's own lines and
# the model's report. A failed assertion of the RTL is a verdict too, though
# Verilator ends the run with an abort.
status=0
total=0
index=0
for args in "${runs[@]}"; do
  index=$((index + 1))
  expected=$expect_fail
  if [[ $args == fail:* ]]; then
    expected=1
    args=${args#fail:}
  fi
  log="$out/run_$index.log"
  code=0
  start=$EPOCHREALTIME
  # shellcheck disable=SC2086
  (cd "$source_dir" && timeout "$seconds" "$out/obj/bench" +verilator+seed+1 $args +period_ns=0.941) \
    > "$log" 2>&1 || code=$?
  wall=$(awk -v from="$start" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.2f", to - from }')
  total=$(awk -v sum="$total" -v add="$wall" 'BEGIN { printf "%.2f", sum + add }')
  last=$(grep -v -e '^- ' -e '^$' -e '^late_sync: ' "$log" | tail -1 || true)
  delayed=$(sed -n 's/^late_sync: .* delayed \([0-9]*\) of .*/\1/p' "$log" | awk '{ n += $1 } END { print n + 0 }')

  if [[ $code -eq 124 ]]; then
    verdict="FAIL (time-out after $seconds s)"
  elif [[ $code -ne 0 ]] && ! grep -q -e 'BENCH FAIL' -e 'Assertion failed' "$log"; then
    verdict="FAIL (exit $code)"
  elif grep -q -e 'BENCH FAIL' -e '%Error' -e '\$error' -e 'Assertion failed' "$log"; then
    verdict="FAIL"
  elif [[ $last != "BENCH PASS" ]]; then
    verdict="FAIL (no verdict)"
  elif [[ $args == *+late_sync=* && $delayed -eq 0 ]]; then
    verdict="FAIL (late model delayed no change)"
  else
    verdict="PASS"
  fi

  printf '%-72s %-28s %6.2f s  delayed %s%s\n' "$args" "$verdict" "$wall" "$delayed" \
    "$([[ $expected -eq 1 ]] && echo ', failure expected')"
  if [[ $verdict != PASS ]]; then
    grep -e 'BENCH FAIL' -e '%Error' -e 'late_sync: +late_sync' "$log" | sed 's/^/    /' || true
  fi

  # An expected failure must be a bench verdict, not a crash or time-out,
  # and name the check given by --fail-text
  if [[ $expected -eq 1 ]]; then
    [[ $verdict == FAIL ]] || status=1
    if [[ -n $fail_text ]] && ! grep -e 'BENCH FAIL' -e 'Assertion failed' "$log" | grep -q -F -- "$fail_text"; then
      echo "    expected a failure of: $fail_text"
      status=1
    fi
  else
    [[ $verdict == PASS ]] || status=1
  fi
done

printf 'runs %d, total %.2f s\n' "${#runs[@]}" "$total"
if [[ $status -eq 0 ]]; then
  echo "LATE_SYNC PASS"
else
  echo "LATE_SYNC FAIL"
fi
exit $status
