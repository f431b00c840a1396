#!/usr/bin/env bash
# Runs the locked bench on a copy of B0's sources whose lane range test drops the last line of
# every box's range. Exits 0 only when the bench fails, 1 when it passes, 2 when it cannot run.
# WORK (scratch folder) may come from the environment.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${WORK:-$root/build/short_range}
config=signoff/trough_msk16_b0.toml

command -v signoff > /dev/null || { echo "short_range: signoff is not on PATH" >&2; exit 2; }
command -v python3 > /dev/null || { echo "short_range: python3 is not on PATH" >&2; exit 2; }

# B0's sources
make --no-print-directory b0_src > /dev/null || { echo "short_range: make b0_src failed" >&2; exit 2; }
source=build/msk16_b0/src
[ -s build/msk16_b0/design.json ] || { echo "short_range: build/msk16_b0/design.json is missing" >&2; exit 2; }

# the copy, with the test against the range's last line made strict
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
cp -a "$source" "$work/src"
lane=$work/src/rtl/lane.sv
exact='(line_number <= range_last[box])'
short='(line_number < range_last[box])'
if [ "$(grep -c -F "$exact" "$lane")" -ne 1 ]; then
  echo "short_range: $lane does not hold '$exact' exactly once" >&2
  exit 2
fi
sed -i "s/(line_number <= range_last\[box\])/(line_number < range_last[box])/" "$lane"
if [ "$(grep -c -F "$short" "$lane")" -ne 1 ] || grep -q -F "$exact" "$lane"; then
  echo "short_range: the range test in $lane was not changed" >&2
  exit 2
fi

# design description and configuration that name the copy
python3 - "$root/build/msk16_b0/design.json" "$work/design.json" "$source" "$work/src" <<'EOF'
import json
import sys

source_json, target_json, old, new = sys.argv[1:]
text = open(source_json).read()
if old not in text:
    sys.exit(f"short_range: {source_json} does not name {old}")
json.loads(text)
open(target_json, "w").write(text.replace(old, new))
EOF
python3 - "$config" "$work/short_range.toml" "$work/design.json" <<'EOF'
import re
import sys

config, target, design = sys.argv[1:]
text, count = re.subn(r'^design = ".*"$', f'design = "{design}"', open(config).read(), flags=re.M)
if count != 1:
    sys.exit(f"short_range: {config} has {count} design lines, expected 1")
open(target, "w").write(text)
EOF

# the bench
status=0
signoff run "$work/short_range.toml" --only design,bench --out "$work/signoff" > "$work/signoff.log" 2>&1 || status=$?
report=$work/signoff/report.json
if [ ! -s "$report" ]; then
  echo "short_range: no report from signoff (exit $status, log in $work/signoff.log)" >&2
  exit 2
fi

# verdict: the design check must pass and every bench run must have run to its end
python3 - "$report" "$work/signoff/bench" <<'EOF'
import json
import pathlib
import sys

report, logs = sys.argv[1], pathlib.Path(sys.argv[2])
checks = json.load(open(report))["checks"]
if isinstance(checks, list):
    checks = {check["name"]: check for check in checks}
for name in ("design", "bench"):
    if name not in checks:
        print(f"short_range: the report has no {name} check", file=sys.stderr)
        sys.exit(2)
if checks["design"]["status"] != "pass":
    print(f"short_range: the design check is {checks['design']['status']}, so the bench says nothing",
          file=sys.stderr)
    sys.exit(2)

runs = [item for item in checks["bench"]["items"] if item["name"].startswith("run/")]
if not runs:
    print("short_range: the bench check lists no runs", file=sys.stderr)
    sys.exit(2)
failed = []
for item in runs:
    if item["status"] == "pass":
        continue
    log = logs / f"run.{item['name'][len('run/'):]}.log"
    if not log.is_file():
        print(f"short_range: {item['name']} failed with no log at {log}", file=sys.stderr)
        sys.exit(2)
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.startswith(("ERROR", "BENCH FAIL", "%Error")) or "$error" in line]
    if not lines:
        print(f"short_range: {item['name']} failed without a failure line in {log}: {item['text']}",
              file=sys.stderr)
        sys.exit(2)
    failed.append((item["name"], lines))

if not failed:
    print(f"short_range: FAIL, the bench passed all {len(runs)} runs with the last line of each range dropped")
    sys.exit(1)
for name, lines in failed:
    print(name)
    for line in lines[:6]:
        print(f"  {line}")
    if len(lines) > 6:
        print(f"  ... {len(lines) - 6} more")
print(f"short_range: PASS, the bench failed {len(failed)} of {len(runs)} runs")
EOF
