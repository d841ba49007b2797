#!/usr/bin/env bash
# Run the top-level testbench
#
# Usage: scripts/run_bench.sh [CASE ...] [--four-state CASE] [--no-four-state] [--netlist FILE]
# With no CASE every case in tests/cases is run, in Verilator and in four states.
# With --netlist the four-state runs take that netlist with the kit's cell models, and Verilator is not run.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/bench
period_ns=0.68
threads=2
four_state_cases=()
four_state=all
netlist=
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state_cases+=("$2"); four_state=some; shift 2 ;;
    --no-four-state) four_state=none; shift ;;
    --netlist) netlist=$2; shift 2 ;;
    -h|--help) sed -n '4,6p' "$0" | sed 's/^# //'; exit 0 ;;
    *) cases+=("$1"); shift ;;
  esac
done
if [ ${#cases[@]} -eq 0 ]; then
  for stim in tests/cases/*.stim; do
    [ -e "$stim" ] && cases+=("$(basename "$stim" .stim)")
  done
fi
[ "$four_state" = all ] && four_state_cases=("${cases[@]}")
if [ ${#cases[@]} -eq 0 ]; then
  echo "run_bench: no case in tests/cases"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! command -v verilator >/dev/null; then
  echo "run_bench: verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! tools/four_state_sim.sh --check; then
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build/logs"

# The kit's cell models are built on UDP tables, which Verilator does not read,
# so the RTL runs take a model of the clock gate cell's function instead.
cell_models=tb/models/ICGx2_ASAP7_75t_R.v
sources=$build/sources.f
{ echo "-f tb/stencil_array_tb.f"; echo "$cell_models"; } > "$sources"

# List a netlist's sources for the four-state runs
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "run_bench: no netlist $netlist"
    echo "0 passed, 1 failed"
    exit 1
  fi
  kit_models=$(python3 scripts/scan_shift_sim.py --netlist "$netlist" --work "$build/netlist" --models-only | tail -n 1)
  if [ -z "$kit_models" ]; then
    echo "run_bench: no cell models for $netlist"
    echo "0 passed, 1 failed"
    exit 1
  fi
  four_state_sources=$build/netlist/sources.f
  {
    for file in $kit_models "$build/netlist/flavour_cells.v" tb/models/fakeram_256x128.v "$netlist" tb/stencil_array_tb.sv; do
      echo "$file"
    done
  } > "$four_state_sources"
  four_state_label=netlist
else
  four_state_sources=$sources
  four_state_label=four-state
fi

# Build with Verilator
if [ -z "$netlist" ]; then
  echo "run_bench: building the bench with Verilator"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --threads 1 \
      --top-module stencil_array_tb --Mdir "$build/verilator" -o stencil_array_tb \
      -f "$sources" > "$build/logs/build.log" 2>&1; then
    grep -m 10 '%Error' "$build/logs/build.log"
    echo "run_bench: build failed, see $build/logs/build.log"
    echo "0 passed, ${#cases[@]} failed"
    exit 1
  fi
  echo "run_bench: built in $(( $(date +%s) - start )) s"
fi

# Judge one log: the bench's last line must be BENCH PASS
verdict() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|^ERROR' "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

elapsed() {
  local ms=$(( ($(date +%s%N) - $1) / 1000000 ))
  printf "%d.%02d" $((ms / 1000)) $((ms % 1000 / 10))
}

figure() {
  grep -m 1 "^FIGURE $2 " "$1" | awk '{print $3}'
}

passed=0
failed=0

# Run every case in Verilator
verilator_cases=("${cases[@]}")
[ -n "$netlist" ] && verilator_cases=()
for name in "${verilator_cases[@]}"; do
  log=$build/logs/$name.log
  start=$(date +%s%N)
  "$build/verilator/stencil_array_tb" "+case=$name" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(elapsed "$start")
  result=$(verdict "$log" "$status")
  extra=""
  macs=$(figure "$log" stage_macs_per_cycle)
  [ -n "$macs" ] && extra=" stage_macs_per_cycle $macs"
  printf "%-5s %-24s %-10s cycles %-8s %6s s%s\n" "$result" "$name" verilator "$(figure "$log" cycles)" "$seconds" "$extra"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    grep -m 5 'MISMATCH\|FORMAT\|WATCHDOG\|%Error' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

# Run in four states to show that no control output is unknown once reset has acted
for name in "${four_state_cases[@]}"; do
  log=$build/logs/$name.$four_state_label.log
  start=$(date +%s%N)
  tools/four_state_sim.sh ${netlist:+--netlist} -f "$four_state_sources" --top stencil_array_tb --threads "$threads" \
    "+case=$name" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(elapsed "$start")
  result=$(verdict "$log" "$status")
  printf "%-5s %-24s %-10s cycles %-8s %6s s\n" "$result" "$name" "$four_state_label" "$(figure "$log" cycles)" "$seconds"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    grep -m 5 'MISMATCH\|FORMAT\|WATCHDOG\|ERROR' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "run_bench: nothing was run"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
