#!/usr/bin/env bash
# Reset from an unknown start
#
# Usage: scripts/reset_from_unknown.sh [--rtl DIR] [--case NAME] [--seeds N] [--threads N]
# Runs a bench case whose stimulus leaves rst_n high from cycle 0, once in four states, then from N
# random start states of the whole block and N of the filter stages alone (the rest starting at zero).
# --rtl takes the RTL from a copy of rtl/.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=rtl
case_name=latency
seeds=32
threads=2
period_ns=0.68
work=build/reset_from_unknown
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=${2%/}; shift 2 ;;
    --case) case_name=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -h|--help) sed -n '4,7p' "$0" | sed 's/^# //'; exit 0 ;;
    *) echo "reset_from_unknown: unknown argument $1"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
done

if ! tools/four_state_sim.sh --check; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Refuse a case that asserts reset at cycle 0, because its start state never shows
stim=tests/cases/$case_name.stim
first_event=$(grep -v -e '^#' -e '^meta' -e '^\s*$' "$stim" 2>/dev/null | head -n 1)
if [ "$first_event" != "0 r 1" ]; then
  echo "reset_from_unknown: $stim does not start with rst_n high in cycle 0 (first event: '$first_event')"
  echo "0 passed, 1 failed"
  exit 1
fi

# List the sources, with the RTL from the chosen folder
mkdir -p "$work/logs"
sources=$work/sources.f
{
  while read -r file; do
    [ -n "$file" ] && echo "$rtl/${file#rtl/}"
  done < rtl/stencil_array.f
  echo tb/models/fakeram_256x128.v
  echo tb/models/ICGx2_ASAP7_75t_R.v
  echo tb/stencil_array_tb.sv
} > "$sources"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "reset_from_unknown: missing source $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done < "$sources"
echo "reset_from_unknown: case $case_name, RTL from $rtl/, four states and $seeds random starts of each part"

verdict() {
  local last
  last=$(grep -v '^- ' "$1" | grep -v '^\s*$' | tail -n 1)
  if [ "$2" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|MISMATCH\|Assertion failed\|ERROR' "$1"; then
    echo PASS
  else
    echo FAIL
  fi
}

passed=0
failed=0
caught=()

# Run once in four states, then from random starts of the block and of its stages
# A random reset tree often resets every stage in the first cycles, before the bench can act, so
# the stages are also drawn alone with the reset tree and configuration decoder at zero.
starts=(x)
for part in stencil_array filter_stage; do
  for seed in $(seq 1 "$seeds"); do
    starts+=("$part:$seed")
  done
done
for start in "${starts[@]}"; do
  log=$work/logs/$case_name.${start/:/.}.log
  start_options=()
  label="four states"
  if [ "$start" != x ]; then
    start_options=(--random-start "${start#*:}" --random-module "${start%%:*}")
    label="random ${start%%:*} ${start#*:}"
  fi
  tools/four_state_sim.sh "${start_options[@]}" -f "$sources" --top stencil_array_tb --threads "$threads" \
    "+case=$case_name" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  result=$(verdict "$log" "$status")
  printf "%-5s %-26s %s\n" "$result" "$label" "$log"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    grep -m 3 'MISMATCH\|WATCHDOG\|ERROR\|rror' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
    caught+=("$start")
  fi
done

[ ${#caught[@]} -gt 0 ] && echo "reset_from_unknown: failing starts: ${caught[*]}"
if [ $((passed + failed)) -eq 0 ]; then
  echo "reset_from_unknown: nothing was run"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
