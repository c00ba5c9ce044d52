#!/usr/bin/env bash
# ==============================================================================
# x_after_reset.sh     Four-state check of control outputs after reset
# ==============================================================================

# Usage: scripts/x_after_reset.sh [--netlist FILE.v|FILE.odb] [--patch FILE]
#                                 [--run-ns NS] [--timeout S] [--tx-assert-edges N]

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "x_after_reset: FAIL $*"
  exit 1
}

netlist=""
patch_file=""
run_ns=2000
time_limit=""
tx_assert_edges=0

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:-}; shift 2 || fail "--netlist needs a file" ;;
    --patch)   patch_file=${2:-}; shift 2 || fail "--patch needs a file" ;;
    --run-ns)  run_ns=${2:-}; shift 2 || fail "--run-ns needs a value" ;;
    --timeout) time_limit=${2:-}; shift 2 || fail "--timeout needs a value" ;;
    --tx-assert-edges) tx_assert_edges=${2:-}; shift 2 || fail "--tx-assert-edges needs a value" ;;
    *)         fail "unknown argument $1" ;;
  esac
done

[[ $run_ns =~ ^[0-9]+$ ]] && [ "$run_ns" -ge 200 ] || fail "--run-ns must be a whole number of at least 200"
[[ $tx_assert_edges =~ ^[0-9]+$ ]] && [ "$tx_assert_edges" -le 8 ] || fail "--tx-assert-edges must be a whole number up to 8"
[ -n "$netlist" ] && [ -n "$patch_file" ] && fail "--patch applies to the RTL only"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

bench=(tests/xreset/xreset_tb.v tests/xreset/xreset_monitor.v)
macros=(sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v)
for file in "${bench[@]}" "${macros[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done

if [ -z "$netlist" ]; then
  label=rtl${patch_file:+_$(basename "$patch_file" .patch)}
else
  [ -f "$netlist" ] || fail "$netlist missing"
  label=$(basename "$(dirname "$netlist")")_$(basename "$netlist")
  label=${label//./_}
fi
out=build/checks/xreset/$label
rm -rf "$out" && mkdir -p "$out" || fail "cannot create $out"

# ------------------------------------------------------------------------------
# Design sources
# ------------------------------------------------------------------------------
if [ -z "$netlist" ]; then
  shopt -s nullglob
  rtl=(rtl/*.v)
  shopt -u nullglob
  [ ${#rtl[@]} -gt 0 ] || fail "no RTL under rtl/"
  [ -f tests/unit/cells/HB1xp67_ASAP7_75t_L.v ] || fail "tests/unit/cells/HB1xp67_ASAP7_75t_L.v missing"
  if [ -n "$patch_file" ]; then
    command -v patch > /dev/null || fail "patch not found"
    [ -f "$patch_file" ] || fail "$patch_file missing"
    mkdir -p "$out/copy/rtl"
    cp "${rtl[@]}" "$out/copy/rtl/"
    patch -s -p0 -d "$out/copy" < "$patch_file" > "$out/patch.log" 2>&1 || fail "$patch_file does not apply"
    rtl=("$out"/copy/rtl/*.v)
  fi
  design=("${rtl[@]}" tests/unit/cells/HB1xp67_ASAP7_75t_L.v)
  source_note="rtl/*.v${patch_file:+ with $patch_file}"
  time_limit=${time_limit:-300}
else
  if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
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

  flavours=$(grep -oE '_ASAP7_75t_[A-Z]+\b' "$gate_netlist" | sort -u | sed 's/_ASAP7_75t_//')
  [ -n "$flavours" ] || fail "$gate_netlist holds no ASAP7 cells"
  cells=()
  for flavour in $flavours; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${kit_models[@]}" > "$out/cells_$flavour.v"
    cells+=("$out/cells_$flavour.v")
  done
  design=("$gate_netlist" "${cells[@]}")
  source_note="$netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M:%S')), cell flavours $(echo $flavours)"
  time_limit=${time_limit:-1800}
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
start=$(date +%s)

# Icarus reports each ifnone edge path of the kit models as unsupported. The
# paths carry no delay here, so those lines are expected.
timeout 600 iverilog -g2012 -o "$out/xreset.vvp" -s xreset_tb "${bench[@]}" "${design[@]}" "${macros[@]}" \
  > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out"
if [ $status -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log" | head -20
  fail "iverilog exit $status"
fi

timeout "$time_limit" vvp -n "$out/xreset.vvp" +run_ns=$run_ns +tx_assert_edges=$tx_assert_edges > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || { tail -20 "$out/sim.log"; fail "vvp exit $status"; }
seconds=$(( $(date +%s) - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# Exactly the five control outputs and one verdict line are expected. Any
# other line (an assertion of the RTL, a simulator warning) fails the check.
expected="mesh_in_ready mesh_out_valid tx_a_valid tx_b_valid ring_out_valid"
seen=""
verdict=""
unparsed=0
problems=0
printf "%-16s %-9s %13s %13s %8s %6s %8s %s\n" output clock reset_samples reset_unknown samples high unknown first_unknown_ns
while IFS= read -r line; do
  if [[ $line =~ ^output\ ([a-z_]+)\ ([a-z_]+)\ reset_samples\ ([0-9]+)\ reset_unknown\ ([0-9]+)\ samples\ ([0-9]+)\ high\ ([0-9]+)\ unknown\ ([0-9]+)\ first_unknown_ns\ ([0-9.]+|none)$ ]]; then
    name=${BASH_REMATCH[1]}
    printf "%-16s %-9s %13s %13s %8s %6s %8s %s\n" "$name" "${BASH_REMATCH[2]}" "${BASH_REMATCH[3]}" \
      "${BASH_REMATCH[4]}" "${BASH_REMATCH[5]}" "${BASH_REMATCH[6]}" "${BASH_REMATCH[7]}" "${BASH_REMATCH[8]}"
    [[ " $expected " == *" $name "* ]] || { echo "unexpected output $name"; problems=$((problems + 1)); }
    [[ " $seen " == *" $name "* ]] && { echo "output $name reported twice"; problems=$((problems + 1)); }
    seen="$seen $name"
    if [ "${BASH_REMATCH[3]}" -eq 0 ] || [ "${BASH_REMATCH[5]}" -eq 0 ]; then
      echo "$name was never sampled"
      problems=$((problems + 1))
    fi
    if [ "${BASH_REMATCH[4]}" -ne 0 ] || [ "${BASH_REMATCH[7]}" -ne 0 ]; then
      problems=$((problems + 1))
    fi
  elif [[ $line =~ ^XRESET\ (PASS|FAIL) ]]; then
    [ -z "$verdict" ] || problems=$((problems + 1))
    verdict=${BASH_REMATCH[1]}
  elif [ -n "$line" ]; then
    unparsed=$((unparsed + 1))
    [ $unparsed -le 5 ] && echo "unparsed: $line"
  fi
done < "$out/sim.log"

for name in $expected; do
  [[ " $seen " == *" $name "* ]] || { echo "no report for $name"; problems=$((problems + 1)); }
done
[ -n "$verdict" ] || { echo "no verdict line from the bench"; problems=$((problems + 1)); }
[ "$verdict" = FAIL ] && problems=$((problems + 1))
[ $unparsed -gt 0 ] && { echo "$unparsed unparsed lines in $out/sim.log"; problems=$((problems + 1)); }

echo "design: $source_note"
echo "run: resets at their minimum length, then $run_ns ns, $seconds s, log $out/sim.log"
if [ "$tx_assert_edges" -gt 0 ]; then
  echo "transmit valids: not sampled in their first $tx_assert_edges tx_clk edges with the module reset low"
fi
[ $problems -eq 0 ] || fail "$problems problems"
echo "x_after_reset: PASS"
