#!/usr/bin/env bash
# msk16/b0/wide_range.sh [--equivalent]
# B0's bench on a copy whose range test keeps one line past the last line of every box's range:
# exit 0 when the bench fails, 1 when it passes, 2 when it cannot run. --equivalent writes a
# test equal to B0's own, which the bench must pass (exit 1).
set -euo pipefail

# twelve bits, so that a range ending at line 2047 does not wrap to line 0
test="({1'b0, line_number} <= {1'b0, range_last[box]} + 12'd1)"
case "${1:-}" in
  '') ;;
  --equivalent) test='!(line_number > range_last[box])' ;;
  *) echo "wide_range: unknown option $1" >&2; exit 2 ;;
esac
exec "$(dirname "$0")/range_copy.sh" wide_range "$test"
