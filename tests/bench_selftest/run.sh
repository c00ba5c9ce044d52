#!/usr/bin/env bash
# ============================================================================
# run.sh  Self-test of the far-die model and its planted faults
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${SELFTEST_BUILD:-$root/build/tb/selftest}"
cd "$root"

# With --bench, the planted faults that need the design are run as well,
# on the full testbench. Each of them builds the RTL, which takes minutes.
with_bench=0
if [[ ${1:-} == --bench ]]; then
  with_bench=1
elif [[ $# -gt 0 ]]; then
  echo "FAIL: unknown argument $1 (only --bench)"
  exit 1
fi

for tool in verilator patch python3 timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
pair_sources=(tb/d2d_pkg.sv tb/far_die.sv tests/bench_selftest/far_pair_tb.sv)
for file in "${pair_sources[@]}" design.json; do
  [[ -f $file ]] || { echo "FAIL: $file missing"; exit 1; }
done
shopt -s nullglob
cases=(tests/bench_selftest/cases/*.patch)
[[ ${#cases[@]} -gt 0 ]] || { echo "FAIL: no planted faults in tests/bench_selftest/cases"; exit 1; }

# RTL faults in tests/cases that name a bench run
for case_file in tests/cases/*.patch; do
  if head -1 "$case_file" | grep -q '^# bench: '; then
    cases+=("$case_file")
  fi
done

# ----------------------------------------------------------------------------
# Build and run helpers
# ----------------------------------------------------------------------------

# build_pair DIR OUT: far pair from the sources under DIR
build_pair() {
  local dir=$1 out=$2
  mkdir -p "$out"
  if ! (cd "$dir" && verilator --binary --timing -j 4 -Wno-fatal --Mdir "$out" \
        --top-module far_pair_tb "${pair_sources[@]}" -o sim) > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    return 1
  fi
}

# build_bench DIR OUT: full testbench with the RTL and bench files from DIR
build_bench() {
  local dir=$1 out=$2
  local files
  mkdir -p "$out"
  files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
  local bench
  bench=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
  for file in $files; do
    [[ -f $dir/$file ]] || { echo "$dir/$file missing"; return 1; }
  done
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --Mdir "$out" \
       --top-module lanner_d2d_tb sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v \
       tests/unit/cells/HB1xp67_ASAP7_75t_L.v $(for file in $files $bench; do echo "$dir/$file"; done) \
       -o sim > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    return 1
  fi
}

# verdict BINARY ARGS LOG: BENCH PASS, the first BENCH FAIL line, or what
# went wrong
verdict() {
  local binary=$1 args=$2 log=$3
  local code=0
  # shellcheck disable=SC2086
  timeout 120 "$binary" $args > "$log" 2>&1 || code=$?
  if [[ $code -ne 0 ]]; then
    echo "crash or time-out (exit $code)"
  elif grep -q 'BENCH FAIL' "$log"; then
    grep -m1 'BENCH FAIL' "$log"
  elif [[ $(grep -v '^- ' "$log" | grep -v '^$' | tail -1) == "BENCH PASS" ]]; then
    echo "BENCH PASS"
  else
    echo "no verdict"
  fi
}

status=0

# ----------------------------------------------------------------------------
# Model against model
# ----------------------------------------------------------------------------

if ! build_pair "$root" "$build/pair"; then
  echo "FAIL: build"
  exit 1
fi

runs=("+test=workload +seed=1" "+test=skew +seed=2" "+test=errors +seed=3"
      "+test=resets +seed=4" "+test=resets +seed=5" "+test=lag +seed=6" "+test=lag +seed=7")
for args in "${runs[@]}"; do
  result=$(verdict "$build/pair/sim" "$args" "$build/pair/run_${args//[^a-z0-9]/_}.log")
  printf '%-44s %s\n' "$args" "$result"
  [[ $result == "BENCH PASS" ]] || status=1
done

# One store corrupted on its way must be caught by the scoreboard.
broken="+test=workload +seed=1 +break=1"
result=$(verdict "$build/pair/sim" "$broken" "$build/pair/run_broken.log")
printf '%-44s %s\n' "$broken" "$result"
[[ $result == BENCH\ FAIL* ]] || { echo "FAIL: the corrupted store was not caught"; status=1; }

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each patch names its bench and run on its first line. The run must fail
# with the patch applied to a copy of tb/ and rtl/, and with the text of an
# '# expect:' line in its BENCH FAIL line where it has one. Bench faults
# patch tb/ from the root (-p1), RTL faults in tests/cases patch rtl/ (-p0).
for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .patch)
  header=$(head -1 "$case_file")
  kind=$(sed -n 's/^# \(pair\|bench\): .*/\1/p' <<< "$header")
  args=$(sed -n 's/^# \(pair\|bench\): //p' <<< "$header")
  expect=$(sed -n 's/^# expect: //p' "$case_file" | head -1)
  strip=-p1
  [[ $case_file == tests/cases/* ]] && strip=-p0
  if [[ -z $kind || -z $args ]]; then
    echo "FAIL: $case_file has no '# pair:' or '# bench:' line"
    status=1
    continue
  fi
  if [[ $kind == bench && $with_bench -eq 0 ]]; then
    printf '%-44s %s\n' "$name" "not run (needs --bench)"
    continue
  fi
  copy="$build/cases/$name"
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r tb "$copy/tb"
  cp -r rtl "$copy/rtl"
  cp -r tests/bench_selftest "$copy/tests/bench_selftest"
  if ! patch -s $strip -d "$copy" < "$case_file"; then
    echo "FAIL: $case_file does not apply"
    status=1
    continue
  fi
  if [[ $kind == pair ]]; then
    build_pair "$copy" "$copy/out" || { echo "FAIL: build of $name"; status=1; continue; }
    result=$(verdict "$copy/out/sim" "$args" "$copy/run.log")
  else
    build_bench "$copy" "$copy/out" || { echo "FAIL: build of $name"; status=1; continue; }
    result=$(verdict "$copy/out/sim" "$args +period_ns=0.941" "$copy/run.log")
  fi
  printf '%-44s %s\n' "$name" "$result"
  if [[ $result != BENCH\ FAIL* ]]; then
    echo "FAIL: $name was not caught"
    status=1
  elif [[ -n $expect && $result != *"$expect"* ]]; then
    echo "FAIL: $name was caught by another check than the one that expects '$expect'"
    status=1
  fi
done

if [[ $status -eq 0 ]]; then
  echo "SELFTEST PASS"
else
  echo "SELFTEST FAIL"
fi
exit $status
