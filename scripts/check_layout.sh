#!/bin/sh
# scripts/check_layout.sh [--self-test] DEF
# LEF_FILES, VIEWER_EXE, the flow settings and PLACEMENT (global or detailed) come from the
# environment, as make check sets them. DESC_COLUMN=east with DESC_GAP, and CAPTURE_AT_PINS=1,
# add the derivative's descriptor and capture flop checks.
set -eu

here=$(dirname "$0")
viewer=${VIEWER_EXE:-openroad}

check() {
  DEF_FILE=$1 "$viewer" -no_init -no_splash -exit "$here/check_layout.tcl" 2>&1 | grep -E '^(pass|skip|FAIL|check_layout:|Error|\[ERROR)'
}

east=0
[ "${DESC_COLUMN:-}" = east ] && east=1
capture=0
[ "${CAPTURE_AT_PINS:-0}" = 1 ] && capture=1

if [ "${1:-}" = "--self-test" ]; then
  def=$2
  scratch=$(mktemp -d)
  trap 'rm -rf "$scratch"' EXIT

  # one chord bank turned R180 must fail the orientation check
  awk '!done && /RM_IHPSG13_1P_256x64_c2_bm_bist/ && / N ;/ { sub(/ N ;/, " S ;"); done = 1 } { print }' \
    "$def" > "$scratch/turned.def"
  if cmp -s "$def" "$scratch/turned.def"; then
    echo "self-test: no chord bank found to turn"
    exit 1
  fi
  check "$def" > "$scratch/original.log" || true
  check "$scratch/turned.def" > "$scratch/turned.log" || true
  checked='macros\|nets\|names'
  named='macros, kept nets or names'
  if [ "$east" -eq 1 ] || [ "$capture" -eq 1 ]; then
    checked="$checked\\|descriptor\\|capture"
    named='macros, kept nets, names, descriptor or capture flops'
  fi
  if grep -q "^FAIL \\($checked\\)" "$scratch/original.log" || ! grep -q '^check_layout:' "$scratch/original.log"; then
    cat "$scratch/original.log"
    echo "self-test: the $named of the original already fail"
    exit 1
  fi
  if grep -q '^FAIL macros: .* turned R180' "$scratch/turned.log" \
      && grep -q '^FAIL lane [0-9]*: bank pins face' "$scratch/turned.log"; then
    grep '^FAIL \(macros\|lane [0-9]*: bank pins\)' "$scratch/turned.log"
    echo "self-test: a bank turned R180 fails, as it must"
  else
    cat "$scratch/turned.log"
    echo "self-test: a bank turned R180 passed"
    exit 1
  fi

  # status_read renamed must fail the kept nets check
  sed 's/^\( *- \)u_reg_if\.status_read /\1u_reg_if.status_read_lost /' "$def" > "$scratch/renamed.def"
  if cmp -s "$def" "$scratch/renamed.def"; then
    echo "self-test: no net status_read found to rename"
    exit 1
  fi
  check "$scratch/renamed.def" > "$scratch/renamed.log" || true
  if grep -q '^FAIL nets: 0 nets named u_reg_if.status_read' "$scratch/renamed.log"; then
    grep '^FAIL nets' "$scratch/renamed.log"
    echo "self-test: a lost status_read fails, as it must"
  else
    cat "$scratch/renamed.log"
    echo "self-test: a lost status_read passed"
    exit 1
  fi

  # read_strobe renamed after an instance must fail the names check
  instance=$(awk '/^COMPONENTS/ { found = 1; next } found && /^ *- [A-Za-z_0-9]+ / { print $2; exit }' "$def")
  sed "s/^\( *- \)u_reg_if\.read_strobe /\1$instance /" "$def" > "$scratch/clash.def"
  if [ -z "$instance" ] || cmp -s "$def" "$scratch/clash.def"; then
    echo "self-test: no net read_strobe or no instance found"
    exit 1
  fi
  check "$scratch/clash.def" > "$scratch/clash.log" || true
  if grep -q "^FAIL names: $instance names a net and an instance" "$scratch/clash.log"; then
    grep '^FAIL names' "$scratch/clash.log"
    echo "self-test: a net named after an instance fails, as it must"
  else
    cat "$scratch/clash.log"
    echo "self-test: a net named after an instance passed"
    exit 1
  fi

  # the descriptor moved 20 um east must fail the east column check
  if [ "$east" -eq 1 ]; then
    awk '!done && /RM_IHPSG13_1P_256x48_c2_bm_bist/ && /FIXED \( -?[0-9]+ -?[0-9]+ \)/ {
           match($0, /FIXED \( -?[0-9]+/)
           x = substr($0, RSTART + 8, RLENGTH - 8)
           $0 = substr($0, 1, RSTART + 7) (x + 20 * units) substr($0, RSTART + RLENGTH)
           done = 1
         }
         /^UNITS DISTANCE MICRONS/ { units = $4 }
         { print }' "$def" > "$scratch/shifted.def"
    if cmp -s "$def" "$scratch/shifted.def"; then
      echo "self-test: no fixed descriptor found to move"
      exit 1
    fi
    check "$scratch/shifted.def" > "$scratch/shifted.log" || true
    if grep -q '^FAIL descriptor: west edge' "$scratch/shifted.log"; then
      grep '^FAIL descriptor' "$scratch/shifted.log"
      echo "self-test: a descriptor 20 um too far east fails, as it must"
    else
      cat "$scratch/shifted.log"
      echo "self-test: a descriptor 20 um too far east passed"
      exit 1
    fi
  fi

  # the worst capture flop moved 240 um north or south must fail the capture check
  if [ "$capture" -eq 1 ]; then
    flop=$(sed -n 's/^pass capture: .* um to \(.*\) from .*/\1/p' "$scratch/original.log")
    if [ -z "$flop" ]; then
      grep '^\(pass\|FAIL\) capture' "$scratch/original.log"
      echo "self-test: the original names no capture flop"
      exit 1
    fi
    awk -v flop="$flop" '
      /^UNITS DISTANCE MICRONS/ { units = $4 }
      /^DIEAREA/ { middle = ($4 + $8) / 2 }
      !done && /^ *- / && /PLACED \( -?[0-9]+ -?[0-9]+ \)/ {
        name = $2
        gsub(/\\/, "", name)
        if (name == flop) {
          match($0, /PLACED \( -?[0-9]+ -?[0-9]+/)
          split(substr($0, RSTART + 9, RLENGTH - 9), place, " ")
          y = place[2] + (place[2] > middle ? -240 : 240) * units
          $0 = substr($0, 1, RSTART + 8) place[1] " " y substr($0, RSTART + RLENGTH)
          done = 1
        }
      }
      { print }' "$def" > "$scratch/far.def"
    if cmp -s "$def" "$scratch/far.def"; then
      echo "self-test: capture flop $flop not found in the layout"
      exit 1
    fi
    check "$scratch/far.def" > "$scratch/far.log" || true
    if grep '^FAIL capture: ' "$scratch/far.log" | grep -qF " to $flop from "; then
      grep '^FAIL capture' "$scratch/far.log"
      echo "self-test: a capture flop 240 um from its pin fails, as it must"
    else
      cat "$scratch/far.log"
      echo "self-test: a capture flop 240 um from its pin passed"
      exit 1
    fi
  fi
  exit 0
fi

check "$1" > "${1%.def}.check.txt" || true
cat "${1%.def}.check.txt"
grep -q '^check_layout: 0 failed$' "${1%.def}.check.txt"
