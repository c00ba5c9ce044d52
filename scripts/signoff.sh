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
# failure stands in signoff/pending, is reported as a failed step here too.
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

# With --eco1 only release 1.1 is built and signed off, on an existing
# release 1.0 build under build/flow.
eco_only=0
if [ "${1:-}" = "--eco1" ]; then
  eco_only=1
elif [ $# -gt 0 ]; then
  echo "unknown argument $1 (only --eco1)"
  exit 1
fi

# ------------------------------------------------------------------------------
# Release 1.0
# ------------------------------------------------------------------------------
# Flow to GDS, and the hand-off views. Every later step would start the
# failed stage again through make, so a failed flow ends the run.
if [ $eco_only -eq 0 ]; then
  step flow        make gds THREADS=8
  if [ $failed -gt 0 ]; then
    echo "0 passed, 1 failed: the flow stopped, later steps not run"
    exit 1
  fi
  step views       make -j3 views VIEWS_THREADS=4

  # The command, then the project's own checks of the final layout
  step signoff     signoff_whole lanner_d2d
  step own_checks  make own-checks DB=build/flow/final.odb
  step scan_shift  make scan-shift DB=build/flow/final.odb CHAINS=build/flow/chains.txt
  step x_reset     make x-reset NETLIST=build/flow/final.odb
  step floorplan   make check-floorplan FLOORPLAN_DB=build/flow/final.odb
  step tag_stops   make tag-stops
fi

# ------------------------------------------------------------------------------
# Release 1.1: the ECO on the 1.0 database
# ------------------------------------------------------------------------------
# The bench case under late synchronizer resolution, then the ECO to GDS and
# views, its own sign-off and the same own checks on its database. The scan
# chains are those of 1.0, since the ECO adds and removes no register.
step eco1_late        make eco1-late
step eco1             make eco1 THREADS=8
if [ ! -f build/eco1/final.gds ]; then
  echo "$passed passed, $((failed + 1)) failed: the ECO stopped, its sign-off not run"
  exit 1
fi
step eco1_signoff     signoff_whole lanner_d2d_eco1
step eco1_own_checks  make own-checks DB=build/eco1/final.odb LANE_DOC=doc/lane_offsets_1_1.rst
step eco1_scan_shift  make scan-shift DB=build/eco1/final.odb CHAINS=build/flow/chains.txt
step eco1_x_reset     make x-reset NETLIST=build/eco1/final.odb
step eco1_floorplan   make check-floorplan FLOORPLAN_DB=build/eco1/final.odb

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
