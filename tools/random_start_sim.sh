#!/usr/bin/env bash
# tools/random_start_sim.sh FILELIST TOP DUT SEED [+PLUSARG ...]
set -euo pipefail

simulator=${SIM_EXE:-poppy}
command -v "$simulator" > /dev/null || { echo "random_start_sim: $simulator is not on PATH" >&2; exit 2; }
if [ $# -lt 4 ] || [ ! -s "$1" ]; then
  echo "random_start_sim: no file list given, or it is empty: ${1:-}" >&2
  exit 2
fi
case "$4" in
  '' | *[!0-9]*)
    echo "random_start_sim: the seed must be a number, not $4" >&2
    exit 2
    ;;
esac

# the design under test runs in two states from a random start drawn from SEED, and the
# testbench around it in four states
options=(sim -f "$1" --top "$2" --seed 1 "--two-state=random:$4" --two-state-module "$3")

shift 4
for plusarg in "$@"; do
  case "$plusarg" in
    +*) options+=("$plusarg") ;;
    *)
      echo "random_start_sim: $plusarg is not a plusarg" >&2
      exit 2
      ;;
  esac
done
exec "$simulator" "${options[@]}"
