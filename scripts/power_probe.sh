#!/usr/bin/env bash
# scripts/power_probe.sh [DESIGN_JSON]
# DESIGN_JSON defaults to revision 2's, build/msk16_r2/design.json (make r2_src). WORK (output
# folder) and TIMEOUT (seconds) may come from the environment, SIM_EXE as for every bench run.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=$root/tools/four_state_sim.sh
probe=$here/power_probe.sv

design=$(realpath -m "${1:-$root/build/msk16_r2/design.json}")
[ -s "$design" ] || { echo "power_probe: no design description at $design (make r2_src)" >&2; exit 2; }
[ -x "$simulate" ] || { echo "power_probe: $simulate is missing" >&2; exit 2; }
: "${PDK_ROOT:?power_probe: PDK_ROOT is not set}"
work=${WORK:-$root/build/power_probe}
mkdir -p "$work"
work=$(realpath "$work")
limit=${TIMEOUT:-1200}

# the bench's own file list and workload run, with the probe added
python3 "$here/random_start.py" plan "$design" "$root" "$work/sources.f" > "$work/runs.tsv"
echo "$probe" >> "$work/sources.f"
run=$(awk -F'\t' '$1 == "test=workload"' "$work/runs.tsv")
[ -n "$run" ] || { echo "power_probe: $design has no workload run" >&2; exit 2; }
IFS=$'\t' read -r -a words <<< "$run"
top=${words[1]}
plusargs=("${words[@]:3}")

rm -f "$work/probe.log" "$work/sim.log"
status=0
(cd "$root" && timeout "$limit" "$simulate" "$work/sources.f" "$top" rtl "${plusargs[@]}" \
  "+power_probe_log=$work/probe.log") > "$work/sim.log" 2>&1 || status=$?

# the counts hold only for a workload that passed, with the probe's log complete
if [ "$status" -ne 0 ]; then
  echo "power_probe: FAIL, the simulation ended with exit $status (log in $work/sim.log)" >&2
  exit 1
fi
if ! grep -q '^BENCH PASS$' "$work/sim.log"; then
  echo "power_probe: FAIL, no BENCH PASS in $work/sim.log" >&2
  exit 1
fi
if [ "$(tail -n1 "$work/probe.log" 2> /dev/null)" != "END" ]; then
  echo "power_probe: FAIL, $work/probe.log is missing or cut short" >&2
  exit 1
fi
grep -E '^FIGURE run_cycles ' "$work/sim.log" || true
grep -E '^(EDGES|LANE_OPEN|FLATTENER|TABLE_LOAD) ' "$work/probe.log"
echo "power_probe: PASS, log in $work/probe.log"
