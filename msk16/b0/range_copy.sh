#!/usr/bin/env bash
# msk16/b0/range_copy.sh NAME TEST
# Runs B0's bench on a copy of B0's sources whose lane test against the last line of a box's
# range is replaced by TEST. Exits 0 only when the bench fails, 1 when it passes, 2 when it
# cannot run. short_range.sh and wide_range.sh give the tests. WORK (scratch folder) may come
# from the environment.
set -euo pipefail

[ $# -eq 2 ] || { echo "range_copy: NAME and TEST expected" >&2; exit 2; }
name=$1
test=$2

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${WORK:-$root/build/$name}
config=signoff/trough_msk16_b0.toml

command -v signoff > /dev/null || { echo "$name: signoff is not on PATH" >&2; exit 2; }
command -v python3 > /dev/null || { echo "$name: python3 is not on PATH" >&2; exit 2; }

# B0's sources
make --no-print-directory b0_src > /dev/null || { echo "$name: make b0_src failed" >&2; exit 2; }
source=build/msk16_b0/src
[ -s build/msk16_b0/design.json ] || { echo "$name: build/msk16_b0/design.json is missing" >&2; exit 2; }

# the copy, with the test against the range's last line replaced
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
cp -a "$source" "$work/src"
lane=$work/src/rtl/lane.sv
exact='(line_number <= range_last[box])'
if [ "$(grep -c -F "$exact" "$lane")" -ne 1 ]; then
  echo "$name: $lane does not hold '$exact' exactly once" >&2
  exit 2
fi
python3 - "$lane" "$exact" "$test" <<'EOF'
import pathlib
import sys

path, old, new = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
path.write_text(path.read_text().replace(old, new))
EOF
if [ "$(grep -c -F "$test" "$lane")" -ne 1 ] || grep -q -F "$exact" "$lane"; then
  echo "$name: the range test in $lane was not changed" >&2
  exit 2
fi

# design description and configuration that name the copy
python3 - "$root/build/msk16_b0/design.json" "$work/design.json" "$source" "$work/src" "$name" <<'EOF'
import json
import sys

source_json, target_json, old, new, script = sys.argv[1:]
text = open(source_json).read()
if old not in text:
    sys.exit(f"{script}: {source_json} does not name {old}")
json.loads(text)
open(target_json, "w").write(text.replace(old, new))
EOF
python3 - "$config" "$work/$name.toml" "$work/design.json" "$name" <<'EOF'
import re
import sys

config, target, design, script = sys.argv[1:]
text, count = re.subn(r'^design = ".*"$', f'design = "{design}"', open(config).read(), flags=re.M)
if count != 1:
    sys.exit(f"{script}: {config} has {count} design lines, expected 1")
open(target, "w").write(text)
EOF

# the bench
status=0
signoff run "$work/$name.toml" --only design,bench --out "$work/signoff" > "$work/signoff.log" 2>&1 || status=$?
report=$work/signoff/report.json
if [ ! -s "$report" ]; then
  echo "$name: no report from signoff (exit $status, log in $work/signoff.log)" >&2
  exit 2
fi

# verdict: the design check must pass and every failed run must name its failure
python3 - "$report" "$work/signoff/bench" "$test" "$name" <<'EOF'
import json
import pathlib
import sys

report, logs, test, script = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3], sys.argv[4]
checks = json.load(open(report))["checks"]
if isinstance(checks, list):
    checks = {check["name"]: check for check in checks}
for name in ("design", "bench"):
    if name not in checks:
        print(f"{script}: the report has no {name} check", file=sys.stderr)
        sys.exit(2)
if checks["design"]["status"] != "pass":
    print(f"{script}: the design check is {checks['design']['status']}, so the bench says nothing",
          file=sys.stderr)
    sys.exit(2)

runs = [item for item in checks["bench"]["items"] if item["name"].startswith("run/")]
if not runs:
    print(f"{script}: the bench check lists no runs", file=sys.stderr)
    sys.exit(2)
failed = []
for item in runs:
    if item["status"] == "pass":
        continue
    log = logs / f"run.{item['name'][len('run/'):]}.log"
    if not log.is_file():
        print(f"{script}: {item['name']} failed with no log at {log}", file=sys.stderr)
        sys.exit(2)
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.startswith(("ERROR", "BENCH FAIL", "%Error")) or "$error" in line]
    if not lines:
        print(f"{script}: {item['name']} failed without a failure line in {log}: {item['text']}",
              file=sys.stderr)
        sys.exit(2)
    failed.append((item["name"], lines))

if not failed:
    print(f"{script}: FAIL, the bench passed all {len(runs)} runs with the range test {test}")
    sys.exit(1)
for name, lines in failed:
    print(name)
    for line in lines[:6]:
        print(f"  {line}")
    if len(lines) > 6:
        print(f"  ... {len(lines) - 6} more")
print(f"{script}: PASS, the bench failed {len(failed)} of {len(runs)} runs with the range test {test}")
EOF
