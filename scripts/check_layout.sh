#!/bin/sh
# scripts/check_layout.sh [--self-test] DEF
# LEF_FILES, VIEWER_EXE, the flow settings and PLACEMENT (global or detailed) come from the
# environment, as make check sets them
set -eu

here=$(dirname "$0")
viewer=${VIEWER_EXE:-openroad}

check() {
  DEF_FILE=$1 "$viewer" -no_init -no_splash -exit "$here/check_layout.tcl" 2>&1 | grep -E '^(pass|skip|FAIL|check_layout:|Error|\[ERROR)'
}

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
  if grep -q '^FAIL \(macros\|nets\|names\)' "$scratch/original.log" || ! grep -q '^check_layout:' "$scratch/original.log"; then
    cat "$scratch/original.log"
    echo "self-test: the macros, kept nets or names of the original already fail"
    exit 1
  fi
  if grep -q '^FAIL macros: .* turned R180' "$scratch/turned.log"; then
    grep '^FAIL macros' "$scratch/turned.log"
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
  exit 0
fi

check "$1" > "${1%.def}.check.txt" || true
cat "${1%.def}.check.txt"
grep -q '^check_layout: 0 failed$' "${1%.def}.check.txt"
