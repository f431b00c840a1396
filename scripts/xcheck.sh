#!/usr/bin/env bash
# scripts/xcheck.sh [--self-test] [NETLIST]
# NETLIST defaults to build/synth/TOP.v
# WORK (scratch folder), TOP (trough_msk unless given), DESIGN_JSON (the design description whose
# files make the RTL, design.json unless given) and XCHECK_TB (the testbench, tb/xcheck_tb.sv
# unless given) may come from the environment, with paths relative to the project
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=$root/tools/four_state_sim.sh

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
netlist=$(realpath -m "${1:-$root/build/synth/${TOP:-trough_msk}.v}")
if [ ! -s "$netlist" ]; then
  echo "xcheck: no synthesized netlist at $netlist" >&2
  exit 2
fi
[ -x "$simulate" ] || { echo "xcheck: $simulate is missing" >&2; exit 2; }
command -v python3 > /dev/null || { echo "xcheck: python3 is not on PATH" >&2; exit 2; }
: "${PDK_ROOT:?xcheck: PDK_ROOT is not set}"
work=${WORK:-$(mktemp -d "${TMPDIR:-/tmp}/xcheck.XXXXXX")}
mkdir -p "$work"
work=$(realpath "$work")

# a path of the design description or the environment, relative to the project
project_path() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
  esac
}
design=$(project_path "${DESIGN_JSON:-design.json}")
bench=$(project_path "${XCHECK_TB:-tb/xcheck_tb.sv}")

# models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${models[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tb/models/sg13g2_slgcp_1.sv" \
    "$bench" "$design"; do
  [ -s "$model" ] || { echo "xcheck: missing $model" >&2; exit 2; }
done
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ "${#rtl[@]}" -gt 0 ] && [ -n "${rtl[0]}" ] || { echo "xcheck: $design lists no RTL" >&2; exit 2; }
for file in "${rtl[@]}"; do
  [ -s "$(project_path "$file")" ] || { echo "xcheck: missing $(project_path "$file")" >&2; exit 2; }
done

# file lists for the rtl with the testbench's clock gate, and for a netlist with the kit's cells
rtl_list() {
  echo "+define+FUNCTIONAL"
  local file
  for file in "${rtl[@]}"; do
    if [ -n "${replaced:-}" ] && [ "$(basename "$file")" = "$(basename "$replaced")" ]; then
      echo "$replaced"
    else
      project_path "$file"
    fi
  done
  printf '%s\n' "${models[@]}" "$root/tb/models/sg13g2_slgcp_1.sv" "$bench"
}

gates_list() {
  echo "+define+FUNCTIONAL"
  printf '%s\n' "$1" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${models[@]}" "$bench"
}

# one run, 0 on a pass, 1 on a failed check, 2 without a verdict
run() {
  local name=$1
  local kind=$2
  local status=0
  timeout 900 "$simulate" "$work/$name.f" xcheck_tb "$kind" > "$work/$name.log" 2>&1 || status=$?
  grep -E '^(FAIL|samples|XCHECK)' "$work/$name.log" | sed "s/^/$name: /"
  if grep -q '^XCHECK FAIL' "$work/$name.log"; then
    return 1
  fi
  if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS$' "$work/$name.log" && ! grep -q '^FAIL' "$work/$name.log"; then
    return 0
  fi
  grep -iE 'error' "$work/$name.log" | head -5 | sed "s/^/$name: /"
  echo "$name: no verdict, exit $status (log in $work/$name.log)"
  return 2
}

if [ "$self_test" -eq 0 ]; then
  rtl_list > "$work/rtl.f"
  gates_list "$netlist" > "$work/gates.f"
  result=0
  for name in rtl gates; do
    status=0
    run "$name" "$name" || status=$?
    [ "$status" -gt "$result" ] && result=$status
  done
  if [ "$result" -eq 0 ]; then
    echo "xcheck: PASS, every checked output is 0 or 1 under and after reset (rtl and $netlist)"
  else
    echo "xcheck: FAIL"
  fi
  exit "$result"
fi

# each copy below loses one reset and must fail
mkdir -p "$work/bad"
patch_file() {
  python3 - "$@" <<'PYTHON'
import re
import sys

source, target, kind = sys.argv[1:]
text = open(source).read()
if kind == "key_valid":
    # the output flop moves to a process without reset
    old = "      key_valid <= 1'b0;\n"
    new = "      key_valid <= stage_valid[LANES-1];\n"
    if text.count(old) != 1 or text.count(new) != 1:
        sys.exit("self-test: the key_valid flop of the renderer was not found")
    text = text.replace(old, "").replace(new, "")
    text = text.replace("  // key output\n", "  // key output\n  always_ff @(posedge clk) begin\n"
                        "    key_valid <= stage_valid[LANES-1];\n  end\n\n", 1)
elif kind == "bridge_req":
    old = ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n"
           "      bridge_req <= 1'b0;\n    end else if (bridge_launch) begin\n")
    if text.count(old) != 1:
        sys.exit("self-test: the bridge_req flop of the register interface was not found")
    text = text.replace(old, "  always_ff @(posedge clk) begin\n    if (bridge_launch) begin\n")
elif kind == "netlist":
    # the flop that drives key_valid gets its reset pin tied off, whatever the order of its pins
    count = 0
    for cell in re.finditer(r"sg13g2_\w*df\w*\s+\S+\s*\((?:(?!\);).)*\);", text, re.S):
        if re.search(r"\.Q\(key_valid\)", cell.group(0)):
            tied, found = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", cell.group(0))
            if found == 1:
                text = text[:cell.start()] + tied + text[cell.end():]
                count += 1
            break
    if count != 1:
        sys.exit("self-test: no flop with a reset drives key_valid in the netlist")
open(target, "w").write(text)
PYTHON
}

# the listed source of a module
source_of() {
  local file
  for file in "${rtl[@]}"; do
    if [ "$(basename "$file")" = "$1" ]; then
      project_path "$file"
      return 0
    fi
  done
  echo "xcheck: $design lists no $1" >&2
  return 1
}

failed=0
for case in key_valid:renderer.sv bridge_req:reg_if.sv netlist:; do
  kind=${case%%:*}
  file=${case#*:}
  if [ "$kind" = netlist ]; then
    patch_file "$netlist" "$work/bad/netlist.v" netlist || exit 2
    gates_list "$work/bad/netlist.v" > "$work/bad_$kind.f"
    mode=gates
  else
    source=$(source_of "$file") || exit 2
    patch_file "$source" "$work/bad/$file" "$kind" || exit 2
    replaced=$work/bad/$file rtl_list > "$work/bad_$kind.f"
    mode=rtl
  fi
  status=0
  run "bad_$kind" "$mode" || status=$?
  if [ "$status" -eq 1 ]; then
    echo "self-test: $kind without reset fails, as it must"
  else
    echo "self-test: $kind without reset did not fail (status $status)"
    failed=1
  fi
done
exit "$failed"
