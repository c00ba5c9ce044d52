#!/usr/bin/env bash
# ============================================================================
# gds_dates_kept.sh  GDS streamed with its dates kept
# ============================================================================
set -euo pipefail

# FOLDER holds a final.def. The stream keeps the BGNLIB and BGNSTR dates
# (GDS_DATES=1), and flow/gds.tcl must fail on its date check alone.
[[ $# -eq 1 && -f $1/final.def ]] || { echo "usage: $0 FOLDER (holding final.def)"; exit 1; }
root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$(cd "$1" && pwd)
log=$folder/gds_dates_kept.log

if (cd "$root" && FLOW_BUILD=$folder GDS_DATES=1 openroad -threads 1 -no_init -exit flow/gds.tcl) > "$log" 2>&1; then
  echo "gds_dates_kept: gds.tcl passed a GDS with dates ($log)"
  exit 1
fi
if ! grep -Eq 'GDS check: [0-9]+ BGNLIB or BGNSTR records carry dates$' "$log"; then
  echo "gds_dates_kept: gds.tcl failed, but not on the dates alone ($log)"
  tail -n 5 "$log"
  exit 1
fi
echo "gds_dates_kept: gds.tcl failed on the dates, as it must"
