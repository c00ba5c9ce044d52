#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh        landing checks, one line of verdict each
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name="$1"
  shift
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $(( $(date +%s) - start )) s"
    tail -25 "$out/$name.log"
  fi
}

# A sign-off run with --only or --early must end PARTIAL with nothing failed
signoff_partial() {
  local log="$1"
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

# Unit benches and proofs of the units
step unit_infra    tests/unit/run.sh
step unit_rx_path  tests/unit/rx_path/run.sh
step unit_tx       tests/unit/tx/run.sh
step unit_link     tests/unit/link/run.sh

# Sign-off front end: lock, design, bench, mutants and, from RTL freeze on,
# coverage
step signoff_front signoff_partial "$out/signoff_front.txt" signoff/lanner_d2d.toml \
  --only lock,design,bench,mutants,coverage --out "$out/signoff_front" -j 8

# The late synchronizer model reached the sign-off bench runs that select
# it, the same runs with it once more and with it on the PHY reset
# synchronizers, and then release 1.1's transmit FIFO depth and release
# 1.3's reset timing under it, which must fail.
step late_model    scripts/late_model_used.sh design.json "$out/signoff_front/bench"
step late          make late

# The transmit pins under resets at every phase of tx_clk, which release
# 1.3's reset timing must fail, and a disabled module through core resets
step reset_phase   make reset-phase
step reset_reason  make reset-phase-reason
step disable_reset tests/disable_reset/run.sh --fault

# Flow through global placement, then the floorplan check and the early sign-off
step flow_gpl      make gpl THREADS=8
step floorplan     make check-floorplan FLOORPLAN_DB=build/flow/gpl.odb
step signoff_early signoff_partial "$out/signoff_early.txt" signoff/lanner_d2d.toml \
  --early build/flow/gpl.odb --out "$out/signoff_early"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
