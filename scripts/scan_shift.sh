#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh     Shift simulation through every scan chain
# ==============================================================================

# Usage: scripts/scan_shift.sh [--chains FILE] [--edit FILE.tcl] [--timeout S] DB.odb

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

chains=build/flow/chains.txt
edit=""
time_limit=900
database=""

while [ $# -gt 0 ]; do
  case "$1" in
    --chains)  chains=${2:-}; shift 2 || fail "--chains needs a file" ;;
    --edit)    edit=${2:-}; shift 2 || fail "--edit needs a file" ;;
    --timeout) time_limit=${2:-}; shift 2 || fail "--timeout needs a value" ;;
    -*)        fail "unknown option $1" ;;
    *)         [ -z "$database" ] || fail "one database only"; database=$1; shift ;;
  esac
done

[ -n "$database" ] || fail "no database given"
[[ $database == *.odb ]] || fail "$database is not an OpenROAD database"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in iverilog vvp openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

bench=tests/scan/scan_tb.v
macros=(sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v)
for file in "$database" "$chains" "$bench" tests/scan/write_netlist.tcl "${macros[@]}" ${edit:+"$edit"}; do
  [ -f "$file" ] || fail "$file missing"
done

[ -f scripts/kit_models.sh ] || fail "scripts/kit_models.sh missing"
source scripts/kit_models.sh
find_kit_models

label=$(basename "$database" .odb)_$(basename "$chains" .txt)${edit:+_$(basename "$edit" .tcl)}
out=build/checks/scan/$label
rm -rf "$out" && mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------
# Header lines give chain, clock, ports and length, and every other line is
# one element (instance, cell). Chains 0 to 15 must each appear once with as
# many elements as their header says.
awk -v lengths="$out/lengths.hex" '
  /^#/ { next }
  /^chain [0-9]+ [a-z_]+ scan_in\[[0-9]+\] scan_out\[[0-9]+\] [0-9]+$/ {
    if (chain != "" && count[chain] != length_of[chain]) { print "chain " chain " lists " count[chain] " elements, header says " length_of[chain]; bad++ }
    chain = $2
    if ($4 != "scan_in[" chain "]" || $5 != "scan_out[" chain "]") { print "chain " chain " names ports " $4 " " $5; bad++ }
    if (chain in length_of) { print "chain " chain " listed twice"; bad++ }
    length_of[chain] = $6
    count[chain] = 0
    next
  }
  NF == 2 && $2 ~ /_ASAP7_75t_[A-Z]+$/ && chain != "" { count[chain]++; next }
  { print "unparsed line " NR ": " $0; bad++ }
  END {
    if (chain != "" && count[chain] != length_of[chain]) { print "chain " chain " lists " count[chain] " elements, header says " length_of[chain]; bad++ }
    for (index_ = 0; index_ < 16; index_++) {
      if (!(index_ in length_of)) { print "chain " index_ " missing"; bad++; continue }
      if (length_of[index_] < 1) { print "chain " index_ " is empty"; bad++ }
      printf "%x\n", length_of[index_] > lengths
    }
    for (name in length_of) if (name + 0 > 15) { print "chain " name " has no scan port"; bad++ }
    exit (bad > 0 ? 1 : 0)
  }' "$chains" > "$out/chains_check.txt"
status=$?
if [ $status -ne 0 ]; then
  head -10 "$out/chains_check.txt"
  fail "$chains is not a valid chain list"
fi

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------
NETLIST_DB=$database NETLIST_OUT=$out/netlist.v NETLIST_CHAINS=$chains NETLIST_EDIT=$edit \
  timeout 600 openroad -threads 1 -no_init -exit tests/scan/write_netlist.tcl \
  > "$out/write_netlist.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -s "$out/netlist.v" ] || { tail -5 "$out/write_netlist.log"; fail "netlist not written from $database"; }

summary=$(grep -E '^chain elements checked [0-9]+ missing [0-9]+ changed [0-9]+$' "$out/write_netlist.log")
[ -n "$summary" ] || fail "no chain element check in $out/write_netlist.log"
read -r checked missing changed <<< "$(echo "$summary" | awk '{print $4, $6, $8}')"
if [ "$missing" -ne 0 ] || [ "$changed" -ne 0 ]; then
  grep -E '^element ' "$out/write_netlist.log" | head -5
  fail "$chains does not match $database ($missing elements missing, $changed of another cell family)"
fi

# The kit ships RVT models only, and the function is the same in every
# flavour, so each flavour of the netlist gets a renamed copy.
flavours=$(grep -oE '_ASAP7_75t_[A-Z]+\b' "$out/netlist.v" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavours" ] || fail "netlist holds no ASAP7 cells"
cells=()
for flavour in $flavours; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${kit_models[@]}" > "$out/cells_$flavour.v"
  cells+=("$out/cells_$flavour.v")
done

# ------------------------------------------------------------------------------
# Build and shift
# ------------------------------------------------------------------------------
# Icarus reports each ifnone edge path of the kit models as unsupported. The
# paths carry no delay here, so those lines are expected.
timeout 600 iverilog -g2012 -o "$out/scan.vvp" -s scan_tb "$bench" "$out/netlist.v" "${cells[@]}" "${macros[@]}" \
  > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out"
if [ $status -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log" | head -20
  fail "iverilog exit $status"
fi

timeout "$time_limit" vvp -n "$out/scan.vvp" +lengths="$out/lengths.hex" > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || { tail -20 "$out/sim.log"; fail "vvp exit $status"; }
seconds=$(( $(date +%s) - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
mapfile -t listed < <(awk '/^chain [0-9]+ /{ print $2, $3, $6 }' "$chains")
declare -A clock_of length_of
for entry in "${listed[@]}"; do
  read -r index clock length <<< "$entry"
  clock_of[$index]=$clock
  length_of[$index]=$length
done

seen=""
verdict=""
unparsed=0
problems=0
printf "%-5s %-9s %6s %8s %8s %10s %7s\n" chain clock length measured compared mismatches unknown
while IFS= read -r line; do
  if [[ $line =~ ^chain\ ([0-9]+)\ length\ ([0-9]+)\ measured\ ([0-9]+|none)\ compared\ ([0-9]+)\ mismatches\ ([0-9]+)\ unknown\ ([0-9]+)$ ]]; then
    index=${BASH_REMATCH[1]}
    printf "%-5s %-9s %6s %8s %8s %10s %7s\n" "$index" "${clock_of[$index]:-?}" "${BASH_REMATCH[2]}" \
      "${BASH_REMATCH[3]}" "${BASH_REMATCH[4]}" "${BASH_REMATCH[5]}" "${BASH_REMATCH[6]}"
    [[ " $seen " == *" $index "* ]] && { echo "chain $index reported twice"; problems=$((problems + 1)); }
    seen="$seen $index"
    if [ "${BASH_REMATCH[2]}" != "${length_of[$index]:-}" ] || [ "${BASH_REMATCH[3]}" != "${BASH_REMATCH[2]}" ] \
       || [ "${BASH_REMATCH[5]}" -ne 0 ] || [ "${BASH_REMATCH[4]}" -lt 64 ]; then
      problems=$((problems + 1))
    fi
  elif [[ $line =~ ^SCAN\ (PASS|FAIL) ]]; then
    [ -z "$verdict" ] || problems=$((problems + 1))
    verdict=${BASH_REMATCH[1]}
  elif [ -n "$line" ]; then
    unparsed=$((unparsed + 1))
    [ $unparsed -le 5 ] && echo "unparsed: $line"
  fi
done < "$out/sim.log"

for index in $(seq 0 15); do
  [[ " $seen " == *" $index "* ]] || { echo "no result for chain $index"; problems=$((problems + 1)); }
done
[ -n "$verdict" ] || { echo "no verdict line from the bench"; problems=$((problems + 1)); }
[ "$verdict" = FAIL ] && problems=$((problems + 1))
[ $unparsed -gt 0 ] && { echo "$unparsed unparsed lines in $out/sim.log"; problems=$((problems + 1)); }

echo "database: $database ($(date -r "$database" '+%Y-%m-%d %H:%M:%S')), chains: $chains ($(date -r "$chains" '+%Y-%m-%d %H:%M:%S')), $checked elements"
echo "run: scan_en = scan_mode = 1, every clock at 10 ns, $seconds s, log $out/sim.log"
[ $problems -eq 0 ] || fail "$problems problems"
echo "scan_shift: PASS"
