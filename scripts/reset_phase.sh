#!/usr/bin/env bash
# ==============================================================================
# reset_phase.sh     Transmit pins under resets at every tx_clk phase
# ==============================================================================

# Usage: scripts/reset_phase.sh [--src DIR | --netlist FILE.v|FILE.odb]
#                               [--expect-fail] [--fail-text TEXT] [--timeout S]

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "reset_phase: FAIL $*"
  exit 1
}

# Arguments
source_dir=""
netlist=""
expect_fail=0
fail_text=""
time_limit=""

while [ $# -gt 0 ]; do
  case "$1" in
    --src)         source_dir=${2:-}; shift 2 || fail "--src needs a folder" ;;
    --netlist)     netlist=${2:-}; shift 2 || fail "--netlist needs a file" ;;
    --expect-fail) expect_fail=1; shift ;;
    --fail-text)   fail_text=${2:-}; shift 2 || fail "--fail-text needs a text" ;;
    --timeout)     time_limit=${2:-}; shift 2 || fail "--timeout needs a value" ;;
    *)             fail "unknown argument $1" ;;
  esac
done

[ -n "$source_dir" ] && [ -n "$netlist" ] && fail "--src and --netlist exclude each other"
[ -z "$netlist" ] && source_dir=${source_dir:-.}
[ -n "$fail_text" ] && [ $expect_fail -eq 0 ] && fail "--fail-text needs --expect-fail"
[ -z "$time_limit" ] || [[ $time_limit =~ ^[0-9]+$ ]] || fail "--timeout must be a whole number of seconds"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in verilator python3 timeout make g++ sed grep; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Bench with the locked monitor
bench=(tb/d2d_pkg.sv tb/tx_edge_monitor.sv tests/reset_phase/reset_phase_tb.sv)
for file in "${bench[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done

# Build folder by source
if [ -z "$netlist" ]; then
  [ -d "$source_dir" ] || fail "$source_dir missing"
  label=rtl
  [ "$(cd "$source_dir" && pwd)" = "$root" ] || label=rtl_$(echo "$source_dir" | sed 's|^/*||; s|/*$||; s|[^A-Za-z0-9]|_|g')
else
  [ -f "$netlist" ] || fail "$netlist missing"
  label=netlist_$(echo "$netlist" | sed 's|^/*||; s|[^A-Za-z0-9]|_|g')
fi
out=build/reset_phase/$label
rm -rf "$out" && mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# ------------------------------------------------------------------------------
# Design sources
# ------------------------------------------------------------------------------
# RTL and macro models of the source folder
if [ -z "$netlist" ]; then
  [ -f "$source_dir/design.json" ] || fail "$source_dir/design.json missing"
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_dir/design.json") || fail "no file list in $source_dir/design.json"
  [ ${#rtl[@]} -gt 0 ] || fail "no RTL in $source_dir/design.json"
  design=()
  for file in "${rtl[@]}"; do
    [ -f "$source_dir/$file" ] || fail "$source_dir/$file missing"
    design+=("$source_dir/$file")
  done
  macros=("$source_dir"/sim/fakeregfile_128x64.v "$source_dir"/sim/fakeregfile_64x64.v)
  design+=(tests/unit/cells/HB1xp67_ASAP7_75t_L.v)
  source_note="RTL of $source_dir/design.json"
  build_limit=300
  time_limit=${time_limit:-120}
else
  # Netlist of a database
  if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    [ -f tests/xreset/write_netlist.tcl ] || fail "tests/xreset/write_netlist.tcl missing"
    NETLIST_DB=$netlist NETLIST_OUT=$out/netlist.v \
      timeout 600 openroad -threads 1 -no_init -exit tests/xreset/write_netlist.tcl \
      > "$out/write_netlist.log" 2>&1 || { tail -5 "$out/write_netlist.log"; fail "netlist not written from $netlist"; }
    [ -s "$out/netlist.v" ] || fail "netlist not written from $netlist"
    gate_netlist=$out/netlist.v
  else
    gate_netlist=$netlist
  fi
  grep -q '^module lanner_d2d\b' "$gate_netlist" || fail "$gate_netlist holds no module lanner_d2d"

  # Kit cell models, renamed to each flavour of the netlist
  [ -f scripts/kit_models.sh ] || fail "scripts/kit_models.sh missing"
  source scripts/kit_models.sh
  find_kit_models

  # The cells' state tables (UDPs) are swapped for kit_udp.v, since under
  # Verilator a flop's new value reaches the next flop on the same edge.
  # Each table instance is named, as a module instance must be.
  [ -f tests/reset_phase/kit_udp.v ] || fail "tests/reset_phase/kit_udp.v missing"
  tables=$(grep -cE '^[[:space:]]*altos_[a-z0-9_]+ \(' "${kit_models[@]}" | awk -F: '{ n += $2 } END { print n + 0 }')
  [ "$tables" -gt 0 ] || fail "no state table instances in the kit models"

  flavours=$(grep -oE '_ASAP7_75t_[A-Z]+\b' "$gate_netlist" | sort -u | sed 's/_ASAP7_75t_//')
  [ -n "$flavours" ] || fail "$gate_netlist holds no ASAP7 cells"
  cells=()
  for flavour in $flavours; do
    sed -e '/^primitive /,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${kit_models[@]}" \
      | awk '/^[[:space:]]*altos_[a-z0-9_]+ \(/ {
               match($0, /altos_[a-z0-9_]+/)
               $0 = substr($0, 1, RSTART + RLENGTH - 1) " u_state_" (++n) substr($0, RSTART + RLENGTH)
             }
             { print }' > "$out/cells_$flavour.v"
    named=$(grep -c ' u_state_[0-9]* (' "$out/cells_$flavour.v")
    [ "$named" -eq "$tables" ] && ! grep -q '^primitive ' "$out/cells_$flavour.v" \
      || fail "state tables of flavour $flavour not replaced ($named of $tables)"
    cells+=("$out/cells_$flavour.v")
  done
  # Committed macro models
  design=("$gate_netlist" "${cells[@]}" tests/reset_phase/kit_udp.v)
  macros=(sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v)
  source_note="$netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M:%S')), cell flavours $(echo $flavours), state tables of tests/reset_phase/kit_udp.v"
  build_limit=900
  time_limit=${time_limit:-600}
fi
for file in "${macros[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
# Icarus cannot build the bench package, so Verilator runs both the RTL and
# the netlist.
timeout $build_limit verilator --binary --timing -j 4 --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --top-module reset_phase_tb -o bench \
  "${bench[@]}" "${design[@]}" "${macros[@]}" > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after $build_limit s"
[ $status -eq 0 ] || { grep -m 20 '%Error' "$out/build.log"; fail "verilator exit $status"; }
build_seconds=$(( $(date +%s) - start ))

# The kit models' specify blocks are ignored, as the run has no delays. Any
# other warning stops the check until it is looked at.
warnings=$(grep '^%Warning' "$out/build.log" | grep -v -E '^%Warning-SPECIFYIGN: [^:]*/cells_[A-Z]+\.v:' | head -5)
[ -z "$warnings" ] || { echo "$warnings"; fail "build warnings in $out/build.log"; }

# Flops without a reset start at random values
timeout "$time_limit" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || { tail -20 "$out/sim.log"; fail "simulation exit $status"; }
seconds=$(( $(date +%s) - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# Each line of the log must take one of the forms below. Any other (an
# assertion of the RTL, a simulator warning) fails the check.
edge_failures=0
bench_failures=0
problems=0
unjudged=0
unparsed=0
verdict=""
cases_line=""
monitors=""
pin_modules=""
failure_lines=()

# Report lines
while IFS= read -r line; do
  if [[ $line =~ ^EDGE\ FAIL\ [0-9.]+\ ns:\ tx_[ab]_(valid|data)\ changed\ [0-9]+\ ps\ after\ the\ last\ rising\ edge\ of\ tx_clk,\ case\ (power-up|(core_rst_n|phy_a_rst_n|phy_b_rst_n)\ at\ [0-9]+\ ps)$ ]]; then
    edge_failures=$((edge_failures + 1))
    failure_lines+=("$line")
  elif [[ $line =~ ^BENCH\ FAIL\  ]]; then
    bench_failures=$((bench_failures + 1))
    failure_lines+=("$line")
  elif [[ $line =~ ^tx\ edges\ module\ ([AB]):\ ([0-9]+)\ tx_fclk_[ab]\ rises\ checked\ \(([0-9]+)\ in\ reset,\ ([0-9]+)\ disabled,\ delay\ ([0-9]+)\ ps\),\ ([0-9]+)\ output\ changes\ checked\ \(([0-9]+)\ reset\ clears,\ ([0-9]+)\ of\ 161\ pins\ toggled\)$ ]]; then
    name=${BASH_REMATCH[1]}
    echo "$line"
    [[ " $monitors " == *" $name "* ]] && { echo "monitor $name reported twice"; unjudged=$((unjudged + 1)); }
    monitors="$monitors $name"
    if [ "${BASH_REMATCH[2]}" -eq 0 ] || [ "${BASH_REMATCH[3]}" -eq 0 ] || [ "${BASH_REMATCH[6]}" -eq 0 ]; then
      echo "monitor $name checked no rise, no rise in reset or no change"
      problems=$((problems + 1))
    fi
    if [ "${BASH_REMATCH[7]}" -ne 0 ]; then
      echo "monitor $name: ${BASH_REMATCH[7]} reset clears, expected 0"
      problems=$((problems + 1))
    fi
  elif [[ $line =~ ^cases\ core_rst_n\ ([0-9]+),\ phy_a_rst_n\ ([0-9]+),\ phy_b_rst_n\ ([0-9]+),\ total\ ([0-9]+)\ of\ ([0-9]+)$ ]]; then
    echo "$line"
    [ -z "$cases_line" ] || { echo "case count reported twice"; unjudged=$((unjudged + 1)); }
    cases_line=$line
    if [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[2]}" -eq 0 ] || [ "${BASH_REMATCH[3]}" -eq 0 ] \
       || [ "${BASH_REMATCH[4]}" -ne "${BASH_REMATCH[5]}" ]; then
      echo "cases run ${BASH_REMATCH[4]} of ${BASH_REMATCH[5]}, each reset needs its full sweep"
      problems=$((problems + 1))
    fi
  elif [[ $line =~ ^pins\ module\ ([AB]):\ ([0-9]+)\ valid\ changes\ \(([0-9]+)\ falls\),\ ([0-9]+)\ data\ changes,\ ([0-9]+)\ off\ the\ tx_clk\ rise$ ]]; then
    name=${BASH_REMATCH[1]}
    echo "$line"
    [[ " $pin_modules " == *" $name "* ]] && { echo "pins of module $name reported twice"; unjudged=$((unjudged + 1)); }
    pin_modules="$pin_modules $name"
    if [ "${BASH_REMATCH[2]}" -eq 0 ] || [ "${BASH_REMATCH[4]}" -eq 0 ]; then
      echo "transmit pins of module $name never changed"
      problems=$((problems + 1))
    fi
    [ "${BASH_REMATCH[5]}" -eq 0 ] || problems=$((problems + 1))
  elif [[ $line =~ ^RESET_PHASE\ (PASS|FAIL:\ .+)$ ]]; then
    [ -z "$verdict" ] || { echo "second bench verdict: $line"; unjudged=$((unjudged + 1)); }
    verdict=${BASH_REMATCH[1]%%:*}
    bench_verdict=$line
  elif [[ $line =~ ^-\ [^\ ]+:[0-9]+:\ Verilog\ \$finish$ ]] \
       || [[ $line =~ ^-\ S\ i\ m\ u\ l\ a\ t\ i\ o\ n\ \ \ R\ e\ p\ o\ r\ t: ]] \
       || [[ $line =~ ^-\ Verilator:\  ]]; then
    :
  elif [ -n "$line" ]; then
    unparsed=$((unparsed + 1))
    [ $unparsed -le 5 ] && echo "unparsed: $line"
  fi
done < "$out/sim.log"

# A missing or repeated line leaves the run unjudged, which no mode accepts
for name in A B; do
  [[ " $monitors " == *" $name "* ]] || { echo "no figures from monitor $name"; unjudged=$((unjudged + 1)); }
  [[ " $pin_modules " == *" $name "* ]] || { echo "no pin count for module $name"; unjudged=$((unjudged + 1)); }
done
[ -n "$cases_line" ] || { echo "no case count"; unjudged=$((unjudged + 1)); }
[ -n "$verdict" ] || { echo "no verdict line from the bench"; unjudged=$((unjudged + 1)); }
[ $bench_failures -le 1 ] || { echo "$bench_failures bench failures, fail() ends the run at the first"; unjudged=$((unjudged + 1)); }
[ $unparsed -eq 0 ] || { echo "$unparsed unparsed lines in $out/sim.log"; unjudged=$((unjudged + 1)); }

# Summary
if [ ${#failure_lines[@]} -gt 0 ]; then
  printf '%s\n' "${failure_lines[@]:0:10}"
  [ ${#failure_lines[@]} -le 10 ] || echo "... $(( ${#failure_lines[@]} - 10 )) more in $out/sim.log"
fi
[ -z "$verdict" ] || echo "$bench_verdict"

echo "design: $source_note"
echo "run: $edge_failures edge failures, $bench_failures bench failures, build $build_seconds s, total $seconds s, log $out/sim.log"
[ $unjudged -eq 0 ] || fail "$unjudged lines missing, repeated or unparsed"

# A run that must fail must fail in the bench, with the named text in one
# of its failure lines.
if [ $expect_fail -eq 1 ]; then
  [ "$verdict" = FAIL ] || [ $problems -gt 0 ] || fail "the run that must fail passed"
  if [ -n "$fail_text" ]; then
    printf '%s\n' "${failure_lines[@]}" | grep -q -F -- "$fail_text" || fail "no failure line holds: $fail_text"
  fi
  echo "reset_phase: PASS (failure expected and seen${fail_text:+: $fail_text})"
  exit 0
fi

# Verdict
[ "$verdict" = PASS ] || problems=$((problems + 1))
[ $edge_failures -eq 0 ] && [ $bench_failures -eq 0 ] || problems=$((problems + 1))
[ $problems -eq 0 ] || fail "$problems problems"
echo "reset_phase: PASS"
