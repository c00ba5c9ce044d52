#!/usr/bin/env bash
# ============================================================================
# run.sh : build and check the Murphi protocol models
# ============================================================================
#
# Usage: model/run.sh [--self-test | --long]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=4
limit=300

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found (apt-get install -y rumur gcc coreutils)" >&2
    exit 1
  fi
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Checks: NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error that must be reported. All
# copies are built first, four compilers at a time, then run one by one.
# ----------------------------------------------------------------------------

names=()
expects=()

add() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "$root/model/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -Eq "^  $constant +:" "$source"; then
      echo "run.sh: $model has no constant $constant" >&2
      exit 1
    fi
    sed -i -E "s/^(  $constant +: *)[^;]*;/\1$value;/" "$source"
  done
  names+=("$name")
  expects+=("$expect")
}

build() {
  local name=$1
  rm -f "$out/$name"
  rumur --threads $threads --deadlock-detection stuck --pack-state off \
        --colour off --output "$out/$name.c" "$out/$name.m" \
        > "$out/$name.rumur.log" 2>&1 &&
  gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
      > "$out/$name.gcc.log" 2>&1
}

failures=0

run() {
  local name=$1 expect=$2
  local status=0 result states start=$SECONDS
  if [ ! -x "$out/$name" ]; then
    result="build failed, see $out/$name.rumur.log and $name.gcc.log"
  else
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    if [ $status -eq 124 ]; then
      result="TIME-OUT after ${limit} s"
    elif [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      result=pass
    elif grep -q 'error trace for the error' "$out/$name.log"; then
      result="error: $(grep -A2 'error trace for the error' "$out/$name.log" \
               | sed -n 3p | sed -E 's/^[[:space:]]*//; s/^Assertion failed: [^ ]+ //')"
    else
      result="crash (exit $status)"
    fi
  fi
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.log" 2> /dev/null \
           | tail -1 | awk '{print $1}' || true)

  local verdict=FAIL
  if [ "$expect" = pass ] && [ "$result" = pass ]; then
    verdict=ok
  elif [ "$expect" != pass ] && [[ "$result" == error:*"$expect"* ]]; then
    verdict=ok
  fi
  [ $verdict = ok ] || failures=$((failures + 1))
  printf '%-26s %-5s %10s %5s s  %s\n' "$name" "$verdict" "${states:-?}" \
         "$((SECONDS - start))" "$result"
}

if [ "${1:-}" = --self-test ]; then

  # Interface section 4 as written, and the tracker before the ready fix
  add link-as-written link.m "far end taken as reset although it was not" \
        FRESH_HISTORY=false JOINED_RESTART=false SERIAL_RESTART=false
  add link-handshake-as-written link.m "flit written twice into one tracker entry" \
        FAULTS=1 CORE_RESETS=0 LOSE_FLITS=false PHY_RESETS=false RING_STOPS=false \
        JOINED_RESTART=false SERIAL_RESTART=false
  add tracker-one-register tracker.m "committed store finds no holding register" \
        COUNT_READ=false

  # Tracker with the bank write registers bypassed
  add tracker-early-arrival tracker.m "store seen complete only after its last bank write" \
        REGISTERED_ARRIVAL=false
  add tracker-idle-no-registers tracker.m "clear starts with a bank write register full" \
        IDLE_REGISTERS=false

elif [ "${1:-}" = --long ]; then

  limit=600
  add link-bring-up-restart link.m pass FAULTS=1 CORE_RESETS=0 \
        LOSE_FLITS=false PHY_RESETS=false RING_STOPS=false

else

  # ------------------------------------------------------------------------
  # Link protocol: bring-up, then one fault of each kind from a link that is up
  # ------------------------------------------------------------------------

  add link-bring-up    link.m pass
  add link-lost-flit   link.m pass START_UP=true FAULTS=1 CORE_RESETS=0 \
        PHY_RESETS=false RING_STOPS=false RING_RESTARTS=false
  add link-restart     link.m pass START_UP=true FAULTS=1 CORE_RESETS=0 \
        LOSE_FLITS=false PHY_RESETS=false RING_STOPS=false
  add link-module-down link.m pass START_UP=true FAULTS=1 CORE_RESETS=0 \
        LOSE_FLITS=false RING_STOPS=false RING_RESTARTS=false
  add link-stop-rejoin link.m pass START_UP=true FAULTS=1 CORE_RESETS=0 \
        LOSE_FLITS=false PHY_RESETS=false RING_RESTARTS=false
  add link-core-reset  link.m pass START_UP=true FAULTS=1 CORE_RESETS=1 \
        LOSE_FLITS=false PHY_RESETS=false RING_STOPS=false RING_RESTARTS=false

  # ------------------------------------------------------------------------
  # Receive tracker pipeline
  # ------------------------------------------------------------------------

  add tracker          tracker.m pass

fi

for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $threads ]; do
    wait -n || true
  done
  build "$name" &
done
wait || true

printf '%-26s %-5s %10s %7s  %s\n' check verdict states time result
for i in "${!names[@]}"; do
  run "${names[$i]}" "${expects[$i]}"
done

if [ $failures -ne 0 ]; then
  echo "run.sh: $failures check(s) failed" >&2
  exit 1
fi
echo "run.sh: all checks passed"
