#!/usr/bin/env bash
# Four-state simulation command
#
# Usage: tools/four_state_sim.sh [--check] [--netlist] [--random-start SEED --random-module MODULE]
#        --top TOP --threads N [-f LIST] [-I DIR] [FILE ...] [+PLUSARG ...]
# --netlist leaves the cells' specify blocks out, so that a gate netlist runs without delays.
# --random-start runs every instance of MODULE in two states from random register values drawn with SEED.
set -u -o pipefail

if ! command -v poppy >/dev/null; then
  echo "four_state_sim: the simulator poppy is not on PATH"
  exit 1
fi
[ "${1:-}" = --check ] && exit 0

arguments=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) arguments+=(-nospecify); shift ;;
    --threads) arguments+=(--threads "$2" --build-threads "$2"); shift 2 ;;
    --random-start) arguments+=("--two-state=random:$2"); shift 2 ;;
    --random-module) arguments+=(--two-state-module "$2"); shift 2 ;;
    *) arguments+=("$1"); shift ;;
  esac
done
exec poppy sim "${arguments[@]}"
