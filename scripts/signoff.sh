#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff.sh    whole sign-off from the committed files
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_run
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

# The sign-off command passes only on SIGNOFF PASS. SIGNOFF OPEN, where every
# failure stands in tb/pending, is reported as a failed step here too.
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, to be
# committed after a change that moves them.
signoff_whole() {
  local name=$1
  signoff run "signoff/$name.toml" --out "build/signoff/$name" -j "${SIGNOFF_JOBS:-8}" \
    ${SIGNOFF_RECORD:+--record} > "$out/$name.txt" 2>&1
  local status=$?
  cat "$out/$name.txt"
  [ $status -eq 0 ] && tail -1 "$out/$name.txt" | grep -q "^SIGNOFF PASS"
}

if [ $# -gt 0 ]; then
  echo "unknown argument $1"
  exit 1
fi

# ------------------------------------------------------------------------------
# Flow and views
# ------------------------------------------------------------------------------
# Flow to GDS, and the hand-off views. Every later step would start the
# failed stage again through make, so a failed flow ends the run.
step flow        make gds THREADS=8
if [ $failed -gt 0 ]; then
  echo "0 passed, 1 failed: the flow stopped, later steps not run"
  exit 1
fi
step views       make -j3 views VIEWS_THREADS=4

# ------------------------------------------------------------------------------
# Sign-off and the project's own checks
# ------------------------------------------------------------------------------
step signoff       signoff_whole lanner_d2d
step own_checks    make own-checks DB=build/flow/final.odb LANE_DOC=doc/lane_offsets_1_5.rst
step scan_shift    make scan-shift DB=build/flow/final.odb CHAINS=build/flow/chains_tree.txt
step x_reset       make x-reset NETLIST=build/flow/final.odb
step floorplan     make check-floorplan FLOORPLAN_DB=build/flow/final.odb
step reset_paths   make reset-paths PATHS_DB=build/flow/final.odb
step reset_phase   make reset-phase NETLIST=build/flow/final.v
step reset_rtl     make reset-phase
step reset_reason  make reset-phase-reason
step disable_reset tests/disable_reset/run.sh --fault
step tag_stops     make tag-stops
step late_model    scripts/late_model_used.sh design.json build/signoff/lanner_d2d/bench
step late          make late
echo "final database: $(sha256sum build/flow/final.odb)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
