#!/usr/bin/env bash
# scripts/random_start.sh [--self-test] [DESIGN_JSON]
# DESIGN_JSON defaults to design.json. WORK (scratch folder), JOBS (runs at once, at most 4) and
# TIMEOUT (seconds a run) may come from the environment.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=$root/tools/random_start_sim.sh
helper=$here/random_start.py

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
design=$(realpath -m "${1:-$root/design.json}")
[ -s "$design" ] || { echo "random_start: no design description at $design" >&2; exit 2; }
[ -x "$simulate" ] || { echo "random_start: $simulate is missing" >&2; exit 2; }
command -v python3 > /dev/null || { echo "random_start: python3 is not on PATH" >&2; exit 2; }
: "${PDK_ROOT:?random_start: PDK_ROOT is not set}"
work=${WORK:-$root/build/random_start}
mkdir -p "$work"
work=$(realpath "$work")

# each of these seeds failed the bench whose resets were low from time zero
seeds=(4 9 11)
jobs=${JOBS:-4}
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || { echo "random_start: JOBS must be 1 to 4" >&2; exit 2; }
limit=${TIMEOUT:-300}

# one run in the background, its verdict in a .result file beside its log
start_run() {
  local tag=$1 folder=$2 list=$3 seed=$4 index=$5 name=$6 top=$7 dut=$8
  shift 8
  local log=$work/$tag/runs/$index.$name.seed$seed.log
  local result=$log.result
  (
    status=0
    cd "$folder" && timeout "$limit" "$simulate" "$list" "$top" "$dut" "$seed" "$@" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
      reason="timed out after $limit s"
    elif grep -q -E '^(ERROR|%Error)|^BENCH FAIL' "$log"; then
      reason=$(grep -m1 -E '^(ERROR|%Error)|^BENCH FAIL' "$log")
    elif [ "$status" -ne 0 ]; then
      reason="exit $status: $(grep -m1 -i 'error' "$log" || tail -n1 "$log")"
    elif ! grep -q '^BENCH PASS$' "$log"; then
      reason="no BENCH PASS"
    else
      reason=""
    fi
    if [ -z "$reason" ]; then
      printf 'PASS  %-24s seed %s\n' "$name" "$seed" > "$result"
    else
      printf 'FAIL  %-24s seed %s  %s (log in %s)\n' "$name" "$seed" "$reason" "$log" > "$result"
    fi
  ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
}

# every planned run, or only the one named in $only, at each seed given. prints a line a run
# and returns the number of failed runs (at most 99)
run_set() {
  local tag=$1 folder=$2 plan_file=$3 list=$4
  shift 4
  local seed name top dut index=0
  local -a words
  rm -rf "${work:?}/$tag/runs" && mkdir -p "$work/$tag/runs"
  running=0
  while IFS=$'\t' read -r -a words; do
    [ "${#words[@]}" -ge 3 ] || continue
    index=$((index + 1))
    name=${words[0]}
    top=${words[1]}
    dut=${words[2]}
    if [ -n "${only:-}" ] && [ "$name" != "$only" ]; then
      continue
    fi
    for seed in "$@"; do
      start_run "$tag" "$folder" "$list" "$seed" "$(printf '%02d' "$index")" "$name" "$top" "$dut" "${words[@]:3}"
    done
  done < "$plan_file"
  wait
  local failed=0 count=0 result
  while IFS= read -r -d '' result; do
    count=$((count + 1))
    grep -q '^PASS' "$result" || failed=$((failed + 1))
  done < <(find "$work/$tag/runs" -name '*.result' -print0)
  find "$work/$tag/runs" -name '*.result' -print0 | sort -z -V | xargs -0 -r cat > "$work/$tag/results.txt"
  if [ "$count" -eq 0 ]; then
    echo "FAIL  no run was started ($tag)" >> "$work/$tag/results.txt"
    failed=1
  fi
  cat "$work/$tag/results.txt"
  return $((failed > 99 ? 99 : failed))
}

# runs and file list of the design as it stands
python3 "$helper" plan "$design" "$root" "$work/sources.f" > "$work/runs.tsv" || exit 2
runs=$(wc -l < "$work/runs.tsv")

if [ "$self_test" -eq 0 ]; then
  status=0
  run_set design "$root" "$work/runs.tsv" "$work/sources.f" "${seeds[@]}" || status=$?
  if [ "$status" -eq 0 ]; then
    echo "random_start: PASS, $runs runs from random starts ${seeds[*]} of $(basename "$design")"
    exit 0
  fi
  echo "random_start: FAIL, $status of $((runs * ${#seeds[@]})) runs ($design)"
  exit 1
fi

# self-test on the first run: it passes at every seed as it stands, and fails with one expected
# value changed, with the resets low from time zero (at one seed at least) and with a bench that
# does not build
only=$(head -n1 "$work/runs.tsv" | cut -f1)
failed=0
# a failure counts only with the reason that the bad input must give
expect() {
  local what=$1 tag=$2 wanted=$3 status=$4 reason=${5:-}
  if [ "$wanted" = pass ] && [ "$status" -eq 0 ]; then
    echo "self-test: $what passes, as it must"
  elif [ "$wanted" = fail ] && [ "$status" -gt 0 ] && grep -q -E "^FAIL .*($reason)" "$work/$tag/results.txt"; then
    echo "self-test: $what fails, as it must"
  else
    echo "self-test: $what did not $wanted as it must"
    failed=1
  fi
}

status=0
run_set self_good "$root" "$work/runs.tsv" "$work/sources.f" "${seeds[@]}" || status=$?
expect "$only as it stands" self_good pass "$status"

mkdir -p "$work/self_case"
python3 "$helper" break-case "$design" "$root" "$only" "$work/self_case/root" || exit 2
python3 "$helper" plan "$design" "$root" "$work/self_case/sources.f" --data-copy "$work/self_case/root" \
  > "$work/self_case/runs.tsv" || exit 2
status=0
run_set self_case "$work/self_case/root" "$work/self_case/runs.tsv" "$work/self_case/sources.f" "${seeds[0]}" \
  || status=$?
expect "$only with one expected value changed" self_case fail "$status" "read mismatch"

bench=$work/self_reset/bench.sv
mkdir -p "$work/self_reset"
python3 "$helper" break-bench "$design" "$root" "$bench" || exit 2
python3 "$helper" plan "$design" "$root" "$work/self_reset/sources.f" --bench-file "$bench" \
  > "$work/self_reset/runs.tsv" || exit 2
status=0
run_set self_reset "$root" "$work/self_reset/runs.tsv" "$work/self_reset/sources.f" "${seeds[@]}" || status=$?
expect "$only with the resets low from time zero" self_reset fail "$status" "ERROR|BENCH FAIL"

bench=$work/self_build/broken_bench.sv
mkdir -p "$work/self_build"
source=$(python3 "$helper" bench-file "$design" "$root") || exit 2
sed '$d' "$source" > "$bench"
printf 'this line is not verilog\n' >> "$bench"
python3 "$helper" plan "$design" "$root" "$work/self_build/sources.f" --bench-file "$bench" \
  > "$work/self_build/runs.tsv" || exit 2
status=0
run_set self_build "$root" "$work/self_build/runs.tsv" "$work/self_build/sources.f" "${seeds[0]}" || status=$?
expect "$only with a bench that does not build" self_build fail "$status" "exit [0-9]"

exit "$failed"
