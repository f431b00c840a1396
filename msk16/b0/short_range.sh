#!/usr/bin/env bash
# msk16/b0/short_range.sh [--equivalent]
# B0's bench on a copy whose range test drops the last line of every box's range: exit 0 when
# the bench fails, 1 when it passes, 2 when it cannot run. --equivalent writes a test equal to
# B0's own, which the bench must pass (exit 1).
set -euo pipefail

test='(line_number < range_last[box])'
case "${1:-}" in
  '') ;;
  --equivalent) test='(range_last[box] >= line_number)' ;;
  *) echo "short_range: unknown option $1" >&2; exit 2 ;;
esac
exec "$(dirname "$0")/range_copy.sh" short_range "$test"
