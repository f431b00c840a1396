#!/usr/bin/env bash
# scripts/scan_shift.sh [--self-test] NETLIST.v|LAYOUT.def
# WORK (scratch folder), SCAN_CHAIN_CLOCKS, TOP (the netlist's top module, trough_msk unless
# given) and FLOW_CONFIG (the settings that hold SCAN_CHAIN_CLOCKS otherwise, flow/config.mk
# unless given) may come from the environment
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=$root/tools/four_state_sim.sh
chains=8
top=${TOP:-trough_msk}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -ne 1 ] || [ ! -s "$1" ]; then
  echo "scan_shift: no netlist or layout given, or it is empty: ${1:-}" >&2
  exit 2
fi
input=$(realpath "$1")

[ -x "$simulate" ] || { echo "scan_shift: $simulate is missing" >&2; exit 2; }
for tool in python3 timeout; do
  command -v "$tool" > /dev/null || { echo "scan_shift: $tool is not on PATH" >&2; exit 2; }
done
: "${PDK_ROOT:?scan_shift: PDK_ROOT is not set}"
work=${WORK:-$(mktemp -d "${TMPDIR:-/tmp}/scan_shift.XXXXXX")}
mkdir -p "$work"
work=$(realpath "$work")

# models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
macros=(RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for macro in "${macros[@]}"; do
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}" "$here/scan_shift.sv"; do
  [ -s "$model" ] || { echo "scan_shift: missing $model" >&2; exit 2; }
done

# netlist of a layout
netlist=$work/netlist.v
case "$input" in
  *.def)
    command -v openroad > /dev/null || { echo "scan_shift: openroad is not on PATH" >&2; exit 2; }
    : "${FLOW_HOME:?scan_shift: FLOW_HOME is not set}"
    {
      # the kit's technology LEF has no via rules for the power grid's generated vias
      echo "read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
      echo "read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
      for macro in "${macros[@]}"; do
        echo "read_lef $kit/sg13g2_sram/lef/$macro.lef"
      done
      echo "read_def $input"
      echo "write_verilog $netlist"
    } > "$work/to_verilog.tcl"
    rm -f "$netlist"
    openroad -no_init -no_splash -exit "$work/to_verilog.tcl" > "$work/to_verilog.log" 2>&1 || true
    if [ ! -s "$netlist" ]; then
      grep -E 'ERROR|Error' "$work/to_verilog.log" | head -5 >&2
      echo "scan_shift: the layout could not be written as a netlist" >&2
      exit 2
    fi
    ;;
  *.v)
    cp "$input" "$netlist"
    ;;
  *)
    echo "scan_shift: $input is neither Verilog nor DEF" >&2
    exit 2
    ;;
esac

# chain lengths from the structure
python3 "$here/scan_shift.py" lengths "$netlist" "$chains" > "$work/lengths.txt" || true
cat "$work/lengths.txt"
if grep -q '^FAIL' "$work/lengths.txt" || [ "$(grep -c '^+length' "$work/lengths.txt")" -ne "$chains" ]; then
  echo "scan_shift: FAIL, the chains are not stitched from scan_in to scan_out"
  exit 1
fi
mapfile -t lengths < <(grep '^+length' "$work/lengths.txt")

# the clock each chain is stitched for, from the flow settings unless given
settings=${FLOW_CONFIG:-flow/config.mk}
[ "${settings#/}" = "$settings" ] && settings=$root/$settings
if [ -z "${SCAN_CHAIN_CLOCKS:-}" ] && [ ! -s "$settings" ]; then
  echo "scan_shift: no SCAN_CHAIN_CLOCKS given and no settings at $settings" >&2
  exit 2
fi
clocks=${SCAN_CHAIN_CLOCKS:-$(sed -n 's/^export SCAN_CHAIN_CLOCKS *?*= *//p' "$settings")}
read -r -a clocks <<< "$clocks"
if [ "${#clocks[@]}" -ne "$chains" ]; then
  echo "scan_shift: SCAN_CHAIN_CLOCKS names ${#clocks[@]} clocks for $chains chains" >&2
  exit 2
fi

# run one netlist with the kit's cells, from X
simulate() {
  local name=$1
  local source=$2
  local folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  # the testbench comes first, so that its time unit holds for the netlist too
  {
    echo "+define+FUNCTIONAL"
    echo "+define+SCAN_TOP=$top"
    printf '%s\n' "$here/scan_shift.sv" "$source" "${models[@]}"
  } > "$folder/files.f"
  local status=0
  timeout 600 "$simulate" "$folder/files.f" scan_shift_tb gates "${lengths[@]}" +seed=7 \
    > "$folder/run.log" 2>&1 || status=$?
  grep -E '^(chain|FAIL|SHIFT)' "$folder/run.log"
  if [ "$status" -ne 0 ]; then
    grep -iE 'error|not on path' "$folder/run.log" | head -5
    echo "scan_shift: the $name run ended with exit $status (log in $folder/run.log)"
    return 2
  fi
  if grep -q '^SHIFT FAIL' "$folder/run.log"; then
    return 1
  fi
  local chain
  for chain in $(seq 0 $((chains - 1))); do
    if ! grep -q "^chain $chain ${clocks[$chain]} length " "$folder/run.log"; then
      echo "scan_shift: chain $chain does not shift on ${clocks[$chain]}"
      return 1
    fi
  done
  if grep -q '^SHIFT PASS$' "$folder/run.log" && ! grep -q '^FAIL' "$folder/run.log"; then
    return 0
  fi
  echo "scan_shift: the $name run printed no verdict (log in $folder/run.log)"
  return 2
}

if [ "$self_test" -eq 0 ]; then
  status=0
  simulate layout "$netlist" || status=$?
  if [ "$status" -eq 0 ]; then
    echo "scan_shift: PASS, $chains chains shift their lengths"
  else
    echo "scan_shift: FAIL"
  fi
  exit "$status"
fi

# a swapped and a cut chain must fail against the lengths of the good netlist
failed=0
for kind in swap cut; do
  python3 "$here/scan_shift.py" break "$netlist" "$work/$kind.v" "$kind"
  status=0
  simulate "$kind" "$work/$kind.v" || status=$?
  if [ "$status" -eq 1 ]; then
    echo "self-test: the $kind netlist fails, as it must"
  else
    echo "self-test: the $kind netlist did not fail the shift (status $status)"
    failed=1
  fi
done
exit "$failed"
