#!/usr/bin/env bash
# tools/four_state_sim.sh FILELIST TOP [gates]
set -euo pipefail

simulator=${SIM_EXE:-poppy}
command -v "$simulator" > /dev/null || { echo "four_state_sim: $simulator is not on PATH" >&2; exit 2; }
if [ $# -lt 2 ] || [ ! -s "$1" ]; then
  echo "four_state_sim: no file list given, or it is empty: ${1:-}" >&2
  exit 2
fi

# a netlist runs with the cell models' timing blocks off, from X
options=(sim -f "$1" --top "$2" --seed 1)
if [ "${3:-}" = gates ]; then
  options+=(-nospecify)
fi
exec "$simulator" "${options[@]}"
