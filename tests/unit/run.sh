#!/usr/bin/env bash
# ============================================================================
# run.sh
# Lint, pin, delay and bench checks of the port RTL
# ============================================================================

# Usage: tests/unit/run.sh [--rtl DIR] [--sim icarus|verilator] [STEP...]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl_dir=rtl
simulator=icarus
steps=()

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --sim) simulator=$2; shift 2 ;;
    -*)    echo "FAIL: unknown option $1"; exit 2 ;;
    *)     steps+=("$1"); shift ;;
  esac
done

if [ ${#steps[@]} -eq 0 ]; then
  steps=(lint macro_pins clock_delay_sta cdc_fifo_tb d2d_port_tb ring_node_tb sram_tb reset_sync_tb reset_sync_fault ring_node_core_reset_fault)
fi

out=build/infra/unit/$simulator
cells=tests/unit/cells
time_limit=120
mkdir -p "$out"

need() {
  command -v "$1" > /dev/null || { echo "FAIL: $1 not found"; exit 2; }
}

need verilator
need timeout
case "$simulator" in
  icarus)    need iverilog; need vvp ;;
  verilator) ;;
  *)         echo "FAIL: unknown simulator $simulator"; exit 2 ;;
esac

for file in sync_2ff reset_sync clock_delay cdc_fifo d2d_port ring_node sram_128x64 sram_64x64; do
  [ -f "$rtl_dir/$file.v" ] || { echo "FAIL: $rtl_dir/$file.v missing"; exit 2; }
done

failures=0

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

lint_one() {
  local label=$1
  shift
  if timeout $time_limit verilator --lint-only -Wall "$@" > "$out/lint_$label.log" 2>&1; then
    echo "  lint $label: clean"
  else
    echo "  lint $label: FAILED"
    sed -n '1,20p' "$out/lint_$label.log"
    failures=$((failures + 1))
  fi
}

run_lint() {
  local depth
  local r=$rtl_dir
  for depth in 6 8 10 12; do
    lint_one "cdc_fifo_$depth" --top-module cdc_fifo -GDEPTH=$depth "$r/cdc_fifo.v" "$r/sync_2ff.v"
    lint_one "cdc_fifo_${depth}_extra" --top-module cdc_fifo -GDEPTH=$depth -GREAD_EXTRA_STAGE=1 "$r/cdc_fifo.v" "$r/sync_2ff.v"
  done
  # module_rst_n clears the receive side at once and enters tx_clk and
  # core_clk as data through synchronizers, so it is both a reset and data
  lint_one d2d_port --top-module d2d_port -Wno-SYNCASYNCNET -y "$r" -y "$cells" "$r/d2d_port.v"
  lint_one d2d_port_12_6 --top-module d2d_port -Wno-SYNCASYNCNET -GTX_FIFO_DEPTH=12 -GRX_FIFO_DEPTH=6 -y "$r" -y "$cells" "$r/d2d_port.v"
  lint_one ring_node --top-module ring_node -y "$r" "$r/ring_node.v"
  lint_one sram_128x64 --top-module sram_128x64 -y sim "$r/sram_128x64.v"
  lint_one sram_64x64 --top-module sram_64x64 -y sim "$r/sram_64x64.v"
  lint_one fakeregfile_128x64 --top-module fakeregfile_128x64 sim/fakeregfile_128x64.v
  lint_one fakeregfile_64x64 --top-module fakeregfile_64x64 sim/fakeregfile_64x64.v
  lint_one reset_sync --top-module reset_sync "$r/reset_sync.v"
  lint_one clock_delay --top-module clock_delay -y "$cells" "$r/clock_delay.v"

  # A depth outside 6 to 12 must stop elaboration
  if verilator --lint-only -Wall --top-module cdc_fifo -GDEPTH=7 "$r/cdc_fifo.v" "$r/sync_2ff.v" > "$out/lint_depth_7.log" 2>&1 ||
     ! grep -q cdc_fifo_depth_not_supported "$out/lint_depth_7.log"; then
    echo "  lint depth 7: not rejected by the depth check"
    failures=$((failures + 1))
  else
    echo "  lint depth 7: rejected as expected"
  fi
}

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Every line of a bench log must be known, and the bench's own verdict is
# the last of its lines.
judge_log() {
  local bench=$1
  local log=$2
  local verdict
  local unknown
  unknown=$(grep -vE "^PASS $bench|^FAIL $bench|^ERROR|^- |^\S+: \\\$finish called at|^\\\$finish called at|^VCD info" "$log" || true)
  verdict=$(grep -E "^(PASS|FAIL) $bench" "$log" | tail -n 1 || true)
  if [ -n "$unknown" ]; then
    echo "  $bench: FAILED, unexpected output:"
    echo "$unknown" | sed -n '1,10p'
    return 1
  fi
  if grep -q "^ERROR" "$log" || [[ "$verdict" != "PASS $bench"* ]]; then
    echo "  $bench: FAILED"
    grep -E "^(ERROR|FAIL)" "$log" | sed -n '1,10p'
    return 1
  fi
  echo "  $verdict"
  return 0
}

run_bench() {
  local bench=$1
  local source=tests/unit/$bench.v
  local build=$out/$bench
  local log=$out/$bench.log
  local status=0
  [ -f "$source" ] || { echo "  $bench: FAILED, $source missing"; failures=$((failures + 1)); return; }
  rm -rf "$build"
  mkdir -p "$build"

  if [ "$simulator" = icarus ]; then
    if ! iverilog -g2005 -Wall -Wno-timescale -o "$build/sim.vvp" -y "$rtl_dir" -y sim -y "$cells" "$source" > "$build/compile.log" 2>&1; then
      echo "  $bench: FAILED to compile"
      sed -n '1,20p' "$build/compile.log"
      failures=$((failures + 1))
      return
    fi
    timeout $time_limit vvp -n "$build/sim.vvp" > "$log" 2>&1 || status=$?
  else
    if ! timeout 600 verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-WIDTH \
         -Mdir "$build" -y "$rtl_dir" -y sim -y "$cells" --top-module "$bench" "$source" > "$build/compile.log" 2>&1; then
      echo "  $bench: FAILED to compile"
      grep -E "%Error" "$build/compile.log" | sed -n '1,20p'
      failures=$((failures + 1))
      return
    fi
    timeout $time_limit "$build/V$bench" > "$log" 2>&1 || status=$?
  fi

  if [ $status -ne 0 ]; then
    echo "  $bench: FAILED, exit status $status (124 is the time limit)"
    tail -n 5 "$log"
    failures=$((failures + 1))
    return
  fi
  judge_log "$bench" "$log" || failures=$((failures + 1))
}

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# A synchronizer that releases on the first edge must fail reset_sync_tb
run_reset_sync_fault() {
  local copy=$out/reset_sync_fault/rtl
  local kept_out=$out
  local kept_rtl=$rtl_dir
  local kept_failures=$failures
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl_dir"/*.v "$copy/"
  if ! patch -s -p0 -d "$out/reset_sync_fault" < tests/cases/reset_sync_first_stage_stuck.patch; then
    echo "  reset_sync_fault: FAILED, the patch does not apply"
    failures=$((failures + 1))
    return
  fi
  rtl_dir=$copy
  out=$out/reset_sync_fault
  run_bench reset_sync_tb > "$out/verdict.log"
  rtl_dir=$kept_rtl
  out=$kept_out
  if [ $failures -eq $kept_failures ]; then
    echo "  reset_sync_fault: FAILED, reset_sync_first_stage_stuck passes reset_sync_tb"
    failures=$((failures + 1))
  else
    failures=$kept_failures
    echo "  reset_sync_fault: caught, $(grep -m1 '^ERROR' "$out/reset_sync_fault/reset_sync_tb.log")"
  fi
}

# The ring node's core-side copies reset by a core reset must fail
# ring_node_tb with each of the texts below
run_ring_node_core_reset_fault() {
  local fault=tests/cases/ring_node_core_reset_copies.patch
  local tree=$out/ring_node_core_reset_fault/tree
  local kept_out=$out
  local kept_rtl=$rtl_dir
  local kept_failures=$failures
  local text
  local line
  local missing=0
  local expected=(
    "does not follow CONTROL"
    "second cfg_restart pulse after the core reset release"
    "before the ring copied it"
    "not a snapshot from before the reset"
  )
  rm -rf "$tree"
  mkdir -p "$tree/rtl"
  cp "$rtl_dir"/*.v "$tree/rtl/"
  if ! patch -s -f -p1 -d "$tree" < "$fault" > "$out/ring_node_core_reset_fault.patch.log" 2>&1; then
    echo "  ring_node_core_reset_fault: FAILED, the patch does not apply"
    failures=$((failures + 1))
    return
  fi
  rtl_dir=$tree/rtl
  out=$out/ring_node_core_reset_fault
  run_bench ring_node_tb > "$out/verdict.log"
  rtl_dir=$kept_rtl
  out=$kept_out
  if [ $failures -eq $kept_failures ]; then
    echo "  ring_node_core_reset_fault: FAILED, ring_node_core_reset_copies passes ring_node_tb"
    failures=$((failures + 1))
    return
  fi
  failures=$kept_failures

  # A crash or time-out leaves texts missing, so it cannot pass here
  for text in "${expected[@]}"; do
    line=$(grep -F -- "$text" "$out/ring_node_core_reset_fault/ring_node_tb.log" | grep -m1 '^ERROR: ' || true)
    if [ -n "$line" ]; then
      echo "  ring_node_core_reset_fault: caught, $line"
    else
      echo "  ring_node_core_reset_fault: no error with \"$text\""
      missing=$((missing + 1))
    fi
  done
  if [ $missing -ne 0 ]; then
    echo "  ring_node_core_reset_fault: FAILED, $missing expected texts not seen"
    sed -n '1,10p' "$out/ring_node_core_reset_fault/verdict.log"
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# Forwarded clock delay at SS and FF
# ----------------------------------------------------------------------------

run_clock_delay_sta() {
  local log=$out/clock_delay_sta.log
  local status=0
  need sta
  [ -n "${FLOW_HOME:-}" ] || { echo "  clock_delay_sta: FAILED, FLOW_HOME not set"; failures=$((failures + 1)); return; }
  RTL_DIR=$rtl_dir timeout $time_limit sta -no_splash -exit tests/unit/clock_delay_sta.tcl > "$log" 2>&1 || status=$?
  sed 's/^/  /' "$log" | grep -v "PASS clock_delay_sta" || true
  if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "PASS clock_delay_sta" ]; then
    echo "  clock_delay_sta: FAILED (exit $status)"
    failures=$((failures + 1))
  else
    echo "  PASS clock_delay_sta"
  fi
}

for step in "${steps[@]}"; do
  case "$step" in
    lint) echo "lint ($rtl_dir)"; run_lint ;;
    clock_delay_sta) echo "clock_delay_sta ($rtl_dir)"; run_clock_delay_sta ;;
    macro_pins)
      echo "macro_pins (sim)"
      need python3
      timeout $time_limit python3 tests/unit/check_macro_pins.py || failures=$((failures + 1))
      ;;
    *_tb) echo "$step ($simulator, $rtl_dir)"; run_bench "$step" ;;
    reset_sync_fault) echo "reset_sync_fault ($simulator, $rtl_dir)"; run_reset_sync_fault ;;
    ring_node_core_reset_fault) echo "ring_node_core_reset_fault ($simulator, $rtl_dir)"; run_ring_node_core_reset_fault ;;
    *)    echo "FAIL: unknown step $step"; exit 2 ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures step(s) failed"
  exit 1
fi
echo "PASS: ${steps[*]}"
