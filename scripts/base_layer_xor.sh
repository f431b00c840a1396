#!/usr/bin/env bash
# scripts/base_layer_xor.sh A0.gds A1.gds
# scripts/base_layer_xor.sh --self-test A0.gds
# WORK (scratch folder), TOP and THREADS may come from the environment
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -ne $((2 - self_test)) ]; then
  echo "usage: $0 A0.gds A1.gds | --self-test A0.gds" >&2
  exit 2
fi
for gds in "$@"; do
  [ -s "$gds" ] || { echo "base_layer_xor: $gds is missing or empty" >&2; exit 2; }
done
command -v "$python" > /dev/null || { echo "base_layer_xor: $python is not on PATH" >&2; exit 2; }
"$python" -c 'import klayout.db' 2> /dev/null || { echo "base_layer_xor: $python has no klayout module" >&2; exit 2; }

if [ "$self_test" -eq 0 ]; then
  status=0
  "$python" "$here/base_layer_xor.py" compare "$1" "$2" || status=$?
  case $status in
    0) echo "base_layer_xor: PASS, every layer below Metal1 unchanged" ;;
    1) echo "base_layer_xor: FAIL" ;;
    *) echo "base_layer_xor: could not run (exit $status)"; status=2 ;;
  esac
  exit "$status"
fi

work=${WORK:-$(mktemp -d "${TMPDIR:-/tmp}/base_layer_xor.XXXXXX")}
mkdir -p "$work"
work=$(realpath "$work")
reference=$(realpath "$1")

# expected exit and the line that must show the change, per copy
cases=(
  "same 0 ^base layers compared: [0-9]+, failed: 0,"
  "metal_only 0 ^base layers compared: [0-9]+, failed: 0,"
  "extra_activ 1 ^Activ 1/0 .* 1 +0\.1200  FAIL \("
  "missing_cont 1 ^Cont 6/0 .* 1 +0\.0256  FAIL \("
  "activ_fill 1 ^Activ 1/22 .*FAIL only in A1"
  "no_top 1 ^FAIL top cell"
)
# each copy is written and compared in a job of its own
for entry in "${cases[@]}"; do
  read -r kind _ <<< "$entry"
  (
    copy=$reference
    if [ "$kind" != same ]; then
      copy=$work/$kind.gds
      if ! "$python" "$here/base_layer_xor.py" mutate "$reference" "$kind" "$copy" > "$work/$kind.mutate.log" 2>&1; then
        echo 3 > "$work/$kind.status"
        exit 0
      fi
    fi
    status=0
    "$python" "$here/base_layer_xor.py" compare "$reference" "$copy" > "$work/$kind.log" 2>&1 || status=$?
    echo "$status" > "$work/$kind.status"
    [ "$kind" = same ] || rm -f "$copy"
  ) &
done
wait

failed=0
for entry in "${cases[@]}"; do
  read -r kind expected pattern <<< "$entry"
  status=$(cat "$work/$kind.status" 2> /dev/null || echo none)
  if [ "$status" = 3 ]; then
    cat "$work/$kind.mutate.log"
    echo "self-test: the $kind copy could not be written"
    failed=1
  elif [ "$status" = "$expected" ] && grep -Eq "$pattern" "$work/$kind.log"; then
    echo "self-test: $kind gives exit $status, as it must ($(grep -Em1 "$pattern" "$work/$kind.log" | tr -s ' '))"
  else
    cat "$work/$kind.log" 2> /dev/null || true
    echo "self-test: $kind gave exit $status, expected $expected with a line matching '$pattern'"
    failed=1
  fi
done
exit "$failed"
