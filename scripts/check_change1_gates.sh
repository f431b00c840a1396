#!/usr/bin/env bash
# scripts/check_change1_gates.sh A0.def A1.def
# scripts/check_change1_gates.sh --self-test A0.def
# WORK (scratch folder), LEF_FILES and VIEWER_EXE may come from the environment
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
viewer=${VIEWER_EXE:-openroad}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -ne $((2 - self_test)) ]; then
  echo "usage: $0 A0.def A1.def | --self-test A0.def" >&2
  exit 2
fi
for def in "$@"; do
  case "$def" in
    *.def) ;;
    *) echo "check_change1_gates: $def is not a DEF; write one from the database first" >&2; exit 2 ;;
  esac
  [ -s "$def" ] || { echo "check_change1_gates: $def is missing or empty" >&2; exit 2; }
done
command -v "$viewer" > /dev/null || { echo "check_change1_gates: $viewer is not on PATH" >&2; exit 2; }

if [ -z "${LEF_FILES:-}" ]; then
  : "${PDK_ROOT:?check_change1_gates: PDK_ROOT is not set}"
  : "${FLOW_HOME:?check_change1_gates: FLOW_HOME is not set}"
  # the kit's technology LEF has no via rules for the power grid's generated vias
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  LEF_FILES="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
  for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    LEF_FILES="$LEF_FILES $kit/sg13g2_sram/lef/$macro.lef"
  done
fi
for lef in $LEF_FILES; do
  [ -s "$lef" ] || { echo "check_change1_gates: missing $lef" >&2; exit 2; }
done
export LEF_FILES

work=${WORK:-$(mktemp -d "${TMPDIR:-/tmp}/check_change1_gates.XXXXXX")}
mkdir -p "$work"
work=$(realpath "$work")

tool() {
  "$viewer" -no_init -no_splash -exit "$here/check_change1_gates.tcl"
}

dump() {
  local def=$1
  local name=$2
  rm -f "$work/$name.dump"
  STEP=dump DEF_FILE=$def DUMP_FILE=$work/$name.dump tool > "$work/$name.dump.log" 2>&1 || true
  if ! grep -q '^dumped ' "$work/$name.dump.log" || [ ! -s "$work/$name.dump" ]; then
    grep -E 'ERROR|Error|check_change1_gates' "$work/$name.dump.log" | head -5 >&2
    echo "check_change1_gates: $def could not be read (log in $work/$name.dump.log)" >&2
    return 2
  fi
}

# exit 0 or 1 from the comparison, 2 when it did not end with its verdict
compare() {
  local name=$1
  local status=0
  STEP=compare A0_DUMP=$work/a0.dump A1_DUMP=$work/$name.dump tool > "$work/$name.log" 2>&1 || status=$?
  if ! grep -Eq '^check_change1_gates: [0-9]+ failed$' "$work/$name.log"; then
    grep -E 'Error|check_change1_gates' "$work/$name.log" | head -5
    echo "check_change1_gates: the comparison ended without a verdict (log in $work/$name.log)"
    return 2
  fi
  return "$status"
}

if [ "$self_test" -eq 0 ]; then
  dump "$(realpath "$1")" a0 &
  first=$!
  dump "$(realpath "$2")" a1 &
  second=$!
  wait "$first" || exit 2
  wait "$second" || exit 2
  status=0
  compare a1 || status=$?
  cat "$work/a1.log"
  exit "$status"
fi

# test layouts built from A0, each with a known verdict
reference=$(realpath "$1")
dump "$reference" a0
cases=(
  "change1 0 0 ^spare gates used: 24 \(limit 30\)$"
  "gates31 1 1 ^FAIL 31 spare gates used, more than 30$"
  "moved 1 1 ^FAIL .* is not a spare cell, and its pin [A-Z0-9_]+ moved from g_lane\[0\]\.u_lane\.u_sorter\.insert_enable to eco1_lane0_offered$"
  "spare_flop 1 2 ^FAIL spare flop spare_lane0_sdfrbpq_1_0 touched: D spare_lane0_tie_4 -> eco1_lane0_offered"
  "logic_load 1 1 ^FAIL .* \(sg13g2_nor2b_[0-9]+\) gains loads, and only flops, buffers and ties may$"
)
pids=()
for entry in "${cases[@]}"; do
  read -r name _ <<< "$entry"
  (
    STEP=case CASE=$name DEF_FILE=$reference OUT_DEF=$work/$name.def tool > "$work/$name.case.log" 2>&1 || true
    if [ ! -s "$work/$name.def" ]; then
      grep -E 'Error|check_change1_gates' "$work/$name.case.log" | head -5 >&2
      echo "self-test: the $name layout could not be built" >&2
      exit 2
    fi
    dump "$work/$name.def" "$name"
  ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || exit 2
done

failed=0
cp "$work/a0.dump" "$work/same.dump"
cases=("same 0 0 ^spare gates used: 0 \(limit 30\)$" "${cases[@]}")
for entry in "${cases[@]}"; do
  read -r name expected count pattern <<< "$entry"
  status=0
  compare "$name" > /dev/null || status=$?
  if [ "$status" -eq "$expected" ] && grep -Eq "$pattern" "$work/$name.log" \
      && grep -q "^check_change1_gates: $count failed$" "$work/$name.log"; then
    echo "self-test: $name gives exit $status, as it must ($(grep -Em1 "$pattern" "$work/$name.log"))"
  else
    grep -E '^(FAIL|spare gates|check_change1_gates)' "$work/$name.log"
    echo "self-test: $name gave exit $status, expected $expected with $count failures and a line matching '$pattern'"
    failed=1
  fi
done
exit "$failed"
