#!/usr/bin/env bash
# scripts/check_scan_clocks.sh [--self-test] SCAN_SDC LOG|FOLDER ...
# The chain clocks of the constraints and of the stitched layout (the FLW-0944 lines that
# stitching writes to the global placement logs) must equal SCAN_CHAIN_CLOCKS of the settings.
# SCAN_CHAIN_CLOCKS, or else FLOW_CONFIG (flow/config.mk unless given) that sets it, and WORK
# (scratch folder of the self-test) come from the environment.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -lt 2 ]; then
  echo "usage: scripts/check_scan_clocks.sh [--self-test] SCAN_SDC LOG|FOLDER ..." >&2
  exit 2
fi
sdc=$1
shift
sources=("$@")

settings_clocks() {
  if [ -n "${SCAN_CHAIN_CLOCKS:-}" ]; then
    echo "$SCAN_CHAIN_CLOCKS"
    return
  fi
  local settings=${FLOW_CONFIG:-flow/config.mk}
  [ "${settings#/}" = "$settings" ] && settings=$root/$settings
  [ -s "$settings" ] && sed -n 's/^export SCAN_CHAIN_CLOCKS *?*= *//p' "$settings" | tail -1
}

# log files of the given files and folders
logs_of() {
  local source
  for source in "$@"; do
    if [ -d "$source" ]; then
      find "$source" -maxdepth 1 -name '*.log' | sort
    else
      echo "$source"
    fi
  done
}

# one check that prints pass and FAIL lines and returns 0 on a pass, 1 on a mismatch and 2 where
# a list is missing
check() {
  local sdc=$1
  shift
  local failures=0
  local missing=0

  local -a settings
  read -r -a settings <<< "$(settings_clocks)"
  if [ "${#settings[@]}" -eq 0 ]; then
    echo "FAIL settings: no SCAN_CHAIN_CLOCKS in the environment or the settings"
    missing=1
  fi

  # constraints
  local -a constraints=()
  if [ ! -s "$sdc" ]; then
    echo "FAIL constraints: no file $sdc"
    missing=1
  else
    local lines
    lines=$(grep -c '^[[:space:]]*set[[:space:]]\+chain_clocks[[:space:]]' "$sdc" || true)
    local list
    list=$(sed -n 's/^[[:space:]]*set[[:space:]]\+chain_clocks[[:space:]]\+{\([^}]*\)}[[:space:]]*$/\1/p' "$sdc")
    if [ "$lines" -ne 1 ] || [ -z "$list" ]; then
      echo "FAIL constraints: $lines lines set chain_clocks in $sdc, expected one braced list"
      missing=1
    else
      read -r -a constraints <<< "$list"
    fi
  fi

  # stitched layout
  local -a logs
  mapfile -t logs < <(logs_of "$@")
  local log
  for log in "${logs[@]}"; do
    if [ ! -r "$log" ]; then
      echo "FAIL layout: no log $log"
      missing=1
    fi
  done
  local stitched=""
  if [ "${#logs[@]}" -gt 0 ]; then
    stitched=$(cat "${logs[@]}" 2> /dev/null | grep 'FLW-0944' || true)
  fi
  local -A layout=()
  if [ -z "$stitched" ]; then
    echo "FAIL layout: no FLW-0944 chain lines in ${logs[*]:-no log}"
    missing=1
  else
    local line chain clock
    while IFS= read -r line; do
      if [[ ! "$line" =~ FLW-0944\]\ chain\ ([0-9]+)\ on\ ([A-Za-z_][A-Za-z_0-9]*): ]]; then
        echo "FAIL layout: unparsed line: $line"
        failures=$((failures + 1))
        continue
      fi
      chain=${BASH_REMATCH[1]}
      clock=${BASH_REMATCH[2]}
      if [ -n "${layout[$chain]:-}" ] && [ "${layout[$chain]}" != "$clock" ]; then
        echo "FAIL layout: chain $chain is logged on ${layout[$chain]} and on $clock"
        failures=$((failures + 1))
      fi
      layout[$chain]=$clock
    done <<< "$stitched"
  fi

  if [ "$missing" -eq 0 ]; then
    local count=${#settings[@]}
    if [ "${#constraints[@]}" -ne "$count" ]; then
      echo "FAIL constraints: ${#constraints[@]} chain clocks in $sdc, $count in the settings"
      failures=$((failures + 1))
    fi
    if [ "${#layout[@]}" -ne "$count" ]; then
      echo "FAIL layout: ${#layout[@]} chains stitched, $count in the settings"
      failures=$((failures + 1))
    fi
    local index
    for ((index = 0; index < count; index++)); do
      if [ "${constraints[$index]:-}" != "${settings[$index]}" ]; then
        echo "FAIL constraints: chain $index on '${constraints[$index]:-}' in $sdc, ${settings[$index]} in the settings"
        failures=$((failures + 1))
      fi
      if [ "${layout[$index]:-}" != "${settings[$index]}" ]; then
        echo "FAIL layout: chain $index stitched on '${layout[$index]:-}', ${settings[$index]} in the settings"
        failures=$((failures + 1))
      fi
    done
    if [ "$failures" -eq 0 ]; then
      echo "pass chain clocks: constraints, settings and stitching agree on ${settings[*]}"
    fi
  fi
  echo "check_scan_clocks: $((failures + missing)) failed"
  if [ "$missing" -ne 0 ]; then
    return 2
  fi
  [ "$failures" -eq 0 ]
}

if [ "$self_test" -eq 0 ]; then
  check "$sdc" "${sources[@]}"
  exit
fi

# each bad input below must fail, where the given ones pass
work=${WORK:-$(mktemp -d "${TMPDIR:-/tmp}/check_scan_clocks.XXXXXX")}
mkdir -p "$work"
if ! check "$sdc" "${sources[@]}" > "$work/original.txt"; then
  cat "$work/original.txt"
  echo "self-test: the given constraints and logs already fail"
  exit 1
fi
grep '^pass' "$work/original.txt"
mapfile -t logs < <(logs_of "${sources[@]}")
cat "${logs[@]}" | grep 'FLW-0944' > "$work/stitched.log"
read -r -a clocks <<< "$(settings_clocks)"

# the constraints' list turned by one chain
sed 's/^\([[:space:]]*set[[:space:]]\+chain_clocks[[:space:]]\+{\)\([^ }]*\) \([^}]*\)}/\1\3 \2}/' "$sdc" > "$work/turned.sdc"
# chain 0 stitched on the last chain's clock
sed "0,/chain 0 on ${clocks[0]}:/s//chain 0 on ${clocks[-1]}:/" "$work/stitched.log" > "$work/changed.log"
# no chain_clocks line, and no chain lines
grep -v '^[[:space:]]*set[[:space:]]\+chain_clocks' "$sdc" > "$work/no_list.sdc" || true
grep -v 'FLW-0944' "${logs[0]}" > "$work/no_chains.log" || true

failed=0
expect() {
  local name=$1
  local wanted=$2
  shift 2
  local status=0
  check "$@" > "$work/$name.txt" || status=$?
  if grep -q "^FAIL $wanted" "$work/$name.txt" && [ "$status" -ne 0 ]; then
    grep "^FAIL $wanted" "$work/$name.txt" | head -2
    echo "self-test: $name fails, as it must"
  else
    cat "$work/$name.txt"
    echo "self-test: $name did not fail"
    failed=1
  fi
}

for pair in "turned.sdc:$sdc" "changed.log:$work/stitched.log"; do
  if cmp -s "$work/${pair%%:*}" "${pair#*:}"; then
    echo "self-test: ${pair%%:*} could not be made different from ${pair#*:}"
    exit 1
  fi
done
expect turned_constraints "constraints: chain" "$work/turned.sdc" "$work/stitched.log"
expect changed_stitching "layout: chain 0 stitched" "$sdc" "$work/changed.log"
expect no_constraints_list "constraints: 0 lines" "$work/no_list.sdc" "$work/stitched.log"
expect no_chain_lines "layout: no FLW-0944" "$sdc" "$work/no_chains.log"
exit "$failed"
