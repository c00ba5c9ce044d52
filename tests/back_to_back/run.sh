#!/usr/bin/env bash
# ==============================================================================
# run.sh     Store rate of two designs back to back
# ==============================================================================

# Usage: tests/back_to_back/run.sh [--lags "L ..."] [--flight N] [--seeds N]
#                                  [--jobs N] [--fault PATCH] [--timeout S]

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "back_to_back: FAIL $*"
  exit 1
}

# Arguments
lags="0 100 105 110 115 120 130 140 150 200"
flight=0
seeds=16
jobs=8
fault=
time_limit=900
build_limit=900

while [ $# -gt 0 ]; do
  case "$1" in
    --lags)    lags=${2:-}; shift 2 || fail "--lags needs a list" ;;
    --flight)  flight=${2:-}; shift 2 || fail "--flight needs a count" ;;
    --seeds)   seeds=${2:-}; shift 2 || fail "--seeds needs a count" ;;
    --jobs)    jobs=${2:-}; shift 2 || fail "--jobs needs a count" ;;
    --fault)   fault=${2:-}; shift 2 || fail "--fault needs a patch" ;;
    --timeout) time_limit=${2:-}; shift 2 || fail "--timeout needs a value" ;;
    *)         fail "unknown argument $1" ;;
  esac
done
for number in "$seeds" "$jobs" "$time_limit"; do
  [[ $number =~ ^[1-9][0-9]*$ ]] || fail "$number is not a positive whole number"
done
[[ $flight =~ ^[0-9]+$ ]] || fail "flight $flight is not a whole number"
for lag in $lags; do
  [[ $lag =~ ^[0-9]+$ ]] && [ $((lag + flight)) -lt 256 ] || fail "lag $lag and flight $flight over 255"
done
[ -n "$lags" ] || fail "no lag given"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in verilator python3 timeout patch make g++ xargs; do
  command -v $tool > /dev/null || fail "$tool not found"
done

bench=(tb/d2d_pkg.sv tests/back_to_back/back_to_back_tb.sv)
models=(sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v tests/unit/cells/HB1xp67_ASAP7_75t_L.v)
for file in "${bench[@]}" "${models[@]}" design.json; do
  [ -f "$file" ] || fail "$file missing"
done
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
  || fail "no file list in design.json"
[ ${#rtl[@]} -gt 0 ] || fail "no RTL in design.json"

out=build/back_to_back/flight$flight
[ -n "$fault" ] && out=build/back_to_back/fault_$(basename "$fault" .patch)
rm -rf "$out" && mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# Planted fault on a copy of rtl/
source_dir=.
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "$fault missing"
  mkdir -p "$out/tree"
  cp -r rtl "$out/tree/rtl" || fail "cannot copy rtl"
  patch -s -f -p0 -d "$out/tree" < "$fault" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; fail "$fault does not apply to rtl"; }
  source_dir=$out/tree
fi

design=()
for file in "${rtl[@]}"; do
  [ -f "$source_dir/$file" ] || fail "$source_dir/$file missing"
  design+=("$source_dir/$file")
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
timeout $build_limit verilator --binary --timing -j 4 --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --top-module back_to_back_tb -o bench \
  "${bench[@]}" "${design[@]}" "${models[@]}" > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after $build_limit s"
[ $status -eq 0 ] || { grep -m 20 '%Error' "$out/build.log"; fail "verilator exit $status"; }
warnings=$(grep '^%Warning' "$out/build.log" | head -5)
[ -z "$warnings" ] || { echo "$warnings"; fail "build warnings in $out/build.log"; }
echo "build $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Runs, one per lag and seed
# ------------------------------------------------------------------------------
runs=()
for lag in $lags; do
  for seed in $(seq 1 "$seeds"); do
    runs+=("$lag $seed")
  done
done

# A fault run turns off the design's assertions, so that the bench's own
# store check must find the fault
no_assert=
[ -n "$fault" ] && no_assert=+verilator+noassert

run_one() {
  local lag=$1 seed=$2
  local log=$out/lag${lag}_seed${seed}.log
  timeout "$time_limit" "$out/obj/bench" +lag_b=$lag +flight=$flight +seed=$seed \
    +verilator+seed+$seed +verilator+rand+reset+2 $no_assert > "$log" 2>&1
  echo "exit $?" >> "$log"
}
export -f run_one
export out time_limit flight no_assert
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_one $0 $1'

# ------------------------------------------------------------------------------
# Verdict and table
# ------------------------------------------------------------------------------
python3 - "$out" "$lags" "$seeds" "$fault" <<'EOF'
import re
import sys

out, lags, seeds, fault = sys.argv[1], sys.argv[2].split(), int(sys.argv[3]), sys.argv[4]
known = re.compile(r'^(lag_b \d+ flight \d+ seed \d+: core_clk phases|- [^ ]+:[0-9]+: Verilog \$finish$|'
                   r'- S i m u l a t i o n   R e p o r t:|- Verilator: |exit \d+$|$)')
verdict = re.compile(r'^BACK_TO_BACK PASS lag_b (\d+) flight \d+ seed (\d+): left to right tx ([0-9.]+) rx ([0-9.]+), '
                     r'right to left tx ([0-9.]+) rx ([0-9.]+), stores checked (\d+) (\d+)$')
failures = []
bench_failures = []
figures = {}
for lag in lags:
    for seed in range(1, seeds + 1):
        path = f'{out}/lag{lag}_seed{seed}.log'
        try:
            lines = open(path).read().splitlines()
        except OSError:
            failures.append(f'{path}: missing')
            continue
        passes = [verdict.match(line) for line in lines if line.startswith('BACK_TO_BACK PASS')]
        fails = [line for line in lines if line.startswith('BACK_TO_BACK FAIL')]
        other = [line for line in lines if not line.startswith('BACK_TO_BACK') and not known.match(line)]
        status = [line for line in lines if line.startswith('exit ')]
        if fails:
            failures.append(f'lag {lag} seed {seed}: {fails[0]}')
            bench_failures.append(failures[-1])
        elif len(passes) != 1 or passes[0] is None:
            failures.append(f'lag {lag} seed {seed}: no verdict line that parses')
        elif other:
            failures.append(f'lag {lag} seed {seed}: unparsed line: {other[0]}')
        elif status != ['exit 0']:
            failures.append(f'lag {lag} seed {seed}: {status[-1] if status else "no exit status"}')
        else:
            values = [float(x) for x in passes[0].group(3, 4, 5, 6)]
            stores = int(passes[0].group(7)) + int(passes[0].group(8))
            if stores == 0:
                failures.append(f'lag {lag} seed {seed}: no store checked')
            else:
                figures.setdefault(lag, []).append(values)

if fault:
    for line in failures[:3]:
        print(line)
    if not bench_failures:
        print(f'back_to_back: FAIL the bench found no fault with {fault}')
        sys.exit(1)
    print(f'back_to_back: PASS (failure expected and seen by the bench in {len(bench_failures)} '
          f'of {len(lags) * seeds} runs with {fault})')
    sys.exit(0)

for line in failures[:10]:
    print(line)
if failures:
    print(f'back_to_back: FAIL {len(failures)} runs failed')
    sys.exit(1)

# Link cycles per store, transmit and receive, over both directions
print(f'{"lag_b":>6} {"runs":>5} {"tx min":>8} {"tx max":>8} {"rx min":>8} {"rx max":>8} {"slot held (ns)":>15}')
for lag in lags:
    rows = figures[lag]
    tx = [value for row in rows for value in (row[0], row[2])]
    rx = [value for row in rows for value in (row[1], row[3])]
    # 64 slots turn over once per 64 stores, so a slot is held 64 times
    # the time per store, but only in runs where the slots set the rate
    held = [64 * value - int(lag) for value in tx if value > 2.501]
    held = f'{min(held):.0f} to {max(held):.0f}' if held else '-'
    print(f'{lag:>6} {len(rows):>5} {min(tx):8.3f} {max(tx):8.3f} {min(rx):8.3f} {max(rx):8.3f} {held:>15}')
print('back_to_back: PASS')
EOF
