#!/usr/bin/env bash
# tools/four_state_sim.sh FILELIST TOP [rtl|gates] [+PLUSARG ...]
set -euo pipefail

simulator=${SIM_EXE:-poppy}
command -v "$simulator" > /dev/null || { echo "four_state_sim: $simulator is not on PATH" >&2; exit 2; }
if [ $# -lt 2 ] || [ ! -s "$1" ]; then
  echo "four_state_sim: no file list given, or it is empty: ${1:-}" >&2
  exit 2
fi

# a netlist runs with the cell models' timing blocks off, from X
options=(sim -f "$1" --top "$2" --seed 1)
case "${3:-rtl}" in
  rtl) ;;
  gates) options+=(-nospecify) ;;
  *)
    echo "four_state_sim: the third argument must be rtl or gates, not $3" >&2
    exit 2
    ;;
esac

# the testbench's own plusargs
shift $(($# < 3 ? $# : 3))
for plusarg in "$@"; do
  case "$plusarg" in
    +*) options+=("$plusarg") ;;
    *)
      echo "four_state_sim: $plusarg is not a plusarg" >&2
      exit 2
      ;;
  esac
done
exec "$simulator" "${options[@]}"
