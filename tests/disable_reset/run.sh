#!/usr/bin/env bash
# ==============================================================================
# run.sh     Disabled modules silent across core resets
# ==============================================================================

# Usage: tests/disable_reset/run.sh [--src DIR] [--expect-fail | --fault]
#                                   [--timeout S]

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "disable_reset: FAIL $*"
  exit 1
}

# Arguments
source_dir=.
expect_fail=0
with_fault=0
time_limit=120
build_limit=600
fault=tests/cases/ring_node_core_reset_copies.patch
fail_text="of disabled module"

while [ $# -gt 0 ]; do
  case "$1" in
    --src)         source_dir=${2:-}; shift 2 || fail "--src needs a folder" ;;
    --expect-fail) expect_fail=1; shift ;;
    --fault)       with_fault=1; expect_fail=1; shift ;;
    --timeout)     time_limit=${2:-}; shift 2 || fail "--timeout needs a value" ;;
    *)             fail "unknown argument $1" ;;
  esac
done
[[ $time_limit =~ ^[0-9]+$ ]] || fail "--timeout must be a whole number of seconds"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in verilator python3 timeout patch make g++; do
  command -v $tool > /dev/null || fail "$tool not found"
done

bench=(tb/d2d_pkg.sv tests/disable_reset/disable_reset_tb.sv)
models=(sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v tests/unit/cells/HB1xp67_ASAP7_75t_L.v)
for file in "${bench[@]}" "${models[@]}" design.json; do
  [ -f "$file" ] || fail "$file missing"
done
[ -d "$source_dir/rtl" ] || fail "$source_dir/rtl missing"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
  || fail "no file list in design.json"
[ ${#rtl[@]} -gt 0 ] || fail "no RTL in design.json"

# Build folder by source
label=rtl
[ "$(cd "$source_dir" && pwd)" = "$root" ] || label=src_$(echo "$source_dir" | sed 's|^/*||; s|/*$||; s|[^A-Za-z0-9]|_|g')
[ $with_fault -eq 1 ] && label=fault_$label
out=build/tests_core_reset/disable_reset/$label
rm -rf "$out" && mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# Planted fault on a copy of the source's rtl/
if [ $with_fault -eq 1 ]; then
  [ -f "$fault" ] || fail "$fault missing"
  mkdir -p "$out/tree"
  cp -r "$source_dir/rtl" "$out/tree/rtl" || fail "cannot copy $source_dir/rtl"
  patch -s -f -p1 -d "$out/tree" < "$fault" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; fail "$fault does not apply to $source_dir/rtl"; }
  source_dir=$out/tree
fi

design=()
for file in "${rtl[@]}"; do
  [ -f "$source_dir/$file" ] || fail "$source_dir/$file missing"
  design+=("$source_dir/$file")
done

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
timeout $build_limit verilator --binary --timing -j 4 --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --top-module disable_reset_tb -o bench \
  "${bench[@]}" "${design[@]}" "${models[@]}" > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after $build_limit s"
[ $status -eq 0 ] || { grep -m 20 '%Error' "$out/build.log"; fail "verilator exit $status"; }
warnings=$(grep '^%Warning' "$out/build.log" | head -5)
[ -z "$warnings" ] || { echo "$warnings"; fail "build warnings in $out/build.log"; }
build_seconds=$(( $(date +%s) - start ))

# Flops without a reset start at random values
timeout "$time_limit" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || { tail -20 "$out/sim.log"; fail "simulation exit $status"; }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# One verdict line, and no line the bench or Verilator would not print
verdicts=$(grep -cE '^DISABLE_RESET (PASS|FAIL)' "$out/sim.log")
verdict=$(grep -m1 -E '^DISABLE_RESET (PASS|FAIL)' "$out/sim.log")
unparsed=$(grep -vE '^DISABLE_RESET (PASS|FAIL)|^- [^ ]+:[0-9]+: Verilog \$finish$|^- S i m u l a t i o n   R e p o r t:|^- Verilator: |^$' "$out/sim.log" | head -5)

[ -z "$verdict" ] || echo "$verdict"
echo "design: $source_dir/rtl; build $build_seconds s, total $seconds s, log $out/sim.log"
[ -z "$unparsed" ] || { echo "$unparsed"; fail "unparsed lines in $out/sim.log"; }
[ "$verdicts" -eq 1 ] || fail "$verdicts verdict lines from the bench, expected 1"

# A run that must fail must fail in the bench with the expected text
if [ $expect_fail -eq 1 ]; then
  [[ $verdict == "DISABLE_RESET FAIL "* ]] || fail "the run that must fail passed"
  [[ $verdict == *"$fail_text"* ]] || fail "the failure does not hold: $fail_text"
  echo "disable_reset: PASS (failure expected and seen: $fail_text)"
  exit 0
fi

# Every case run, modules disabled, both STOPs seen
pattern='^DISABLE_RESET PASS: ([0-9]+) cases, ([0-9]+) with a module disabled, ([0-9]+) tx_clk and ([0-9]+) core_clk phases, STOPs A ([0-9]+) B ([0-9]+), first INIT by tx_clk cycle ([0-9]+)$'
[[ $verdict =~ $pattern ]] || fail "bench did not pass"
[ "${BASH_REMATCH[1]}" -gt 0 ] && [ "${BASH_REMATCH[2]}" -gt 0 ] \
  && [ "${BASH_REMATCH[5]}" -gt 0 ] && [ "${BASH_REMATCH[6]}" -gt 0 ] \
  || fail "no case, no disabled module or no STOP"
echo "disable_reset: PASS"
