#!/usr/bin/env bash
# msk16/b0/depth_copy.sh [--true-depth]
# Runs B0's overflow probes on copies of B0's sources whose design description gives the bench a
# read-to-overflow depth one edge short and one edge long. Exits 0 only when the bench fails in
# both copies, 1 when it passes in either, 2 when it cannot run. --true-depth runs one copy at
# B0's own depth, which the bench must pass (exit 1). WORK (scratch folder) may come from the
# environment.
set -euo pipefail

name=depth_copy
level=trough_msk16_b0
true_depth=0
case "${1:-}" in
  '') ;;
  --true-depth) true_depth=1 ;;
  *) echo "$name: unknown option $1" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${WORK:-$root/build/$name}
config=signoff/$level.toml

command -v signoff > /dev/null || { echo "$name: signoff is not on PATH" >&2; exit 2; }
command -v python3 > /dev/null || { echo "$name: python3 is not on PATH" >&2; exit 2; }

# B0's sources and its depth, which the design description must carry as the table gives it
make --no-print-directory b0_src > /dev/null || { echo "$name: make b0_src failed" >&2; exit 2; }
source=build/msk16_b0/src
design=build/msk16_b0/design.json
[ -s "$design" ] || { echo "$name: $design is missing" >&2; exit 2; }
depth=$(python3 scripts/overflow_depth.py "$level") || { echo "$name: no depth for $level" >&2; exit 2; }
python3 - "$design" "READ_TO_OVERFLOW=$depth" "$name" <<'EOF' || exit 2
import json
import sys

design, define, script = sys.argv[1:]
defines = json.load(open(design))["bench"].get("defines") or []
if defines.count(define) != 1 or sum(name.startswith("READ_TO_OVERFLOW=") for name in defines) != 1:
    sys.exit(f"{script}: {design} gives the bench {defines}, expected {define} once")
EOF

if [ "$true_depth" -eq 1 ]; then
  depths=("$depth")
else
  depths=($((depth - 1)) $((depth + 1)))
fi

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# one copy at each depth, run with only the runs whose case probes sorter_overflow
passed=0
for copy_depth in "${depths[@]}"; do
  copy=$work/depth$copy_depth
  mkdir -p "$copy"
  cp -a "$source" "$copy/src"
  python3 - "$root/$design" "$copy/design.json" "$source" "$copy/src" "$copy_depth" "$name" <<'EOF' || exit 2
import json
import sys

source_json, target_json, old, new, depth, script = sys.argv[1:]
text = open(source_json).read()
if old not in text:
    sys.exit(f"{script}: {source_json} does not name {old}")
design = json.loads(text.replace(old, new))
bench = design["bench"]
bench["defines"] = [name for name in bench["defines"] if not name.startswith("READ_TO_OVERFLOW=")]
bench["defines"].append(f"READ_TO_OVERFLOW={depth}")

# a case probes when any of its actions is an overflow_probe
cases = json.load(open(f"{new}/tests/cases/cases.json"))["cases"]


def probes(item):
    if isinstance(item, list):
        return (bool(item) and item[0] == "overflow_probe") or any(probes(part) for part in item)
    if isinstance(item, dict):
        return any(probes(part) for part in item.values())
    return False


probing = {name for name, case in cases.items() if probes(case)}
runs = [args for args in bench["plusargs"]
        if any(word.startswith("+test=") and word[len("+test="):] in probing for word in args.split())]
if not probing or not runs:
    sys.exit(f"{script}: no bench run holds an overflow probe (cases {sorted(probing)})")
bench["plusargs"] = runs
json.dump(design, open(target_json, "w"), indent=2)
print(f"depth {depth}: runs {', '.join(sorted(probing))}")
EOF
  python3 - "$config" "$copy/$name.toml" "$copy/design.json" "$name" <<'EOF' || exit 2
import re
import sys

config, target, design, script = sys.argv[1:]
text, count = re.subn(r'^design = ".*"$', f'design = "{design}"', open(config).read(), flags=re.M)
if count != 1:
    sys.exit(f"{script}: {config} has {count} design lines, expected 1")
open(target, "w").write(text)
EOF

  status=0
  signoff run "$copy/$name.toml" --only design,bench --out "$copy/signoff" > "$copy/signoff.log" 2>&1 || status=$?
  report=$copy/signoff/report.json
  if [ ! -s "$report" ]; then
    echo "$name: no report from signoff at depth $copy_depth (exit $status, log in $copy/signoff.log)" >&2
    exit 2
  fi

  # verdict: the design check must pass and every failed run must name its failure
  verdict=0
  python3 - "$report" "$copy/signoff/bench" "$copy_depth" "$name" <<'EOF' || verdict=$?
import json
import pathlib
import sys

report, logs, depth, script = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3], sys.argv[4]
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
    print(f"{script}: the bench check lists no runs at depth {depth}: {checks['bench']['items']}",
          file=sys.stderr)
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
    print(f"{script}: the bench passed all {len(runs)} probe runs at depth {depth}")
    sys.exit(1)
for name, lines in failed:
    print(name)
    for line in lines[:6]:
        print(f"  {line}")
    if len(lines) > 6:
        print(f"  ... {len(lines) - 6} more")
print(f"{script}: the bench failed {len(failed)} of {len(runs)} probe runs at depth {depth}")
EOF
  case "$verdict" in
    0) ;;
    1) passed=$((passed + 1)) ;;
    *) exit 2 ;;
  esac
done

if [ "$passed" -gt 0 ]; then
  if [ "$true_depth" -eq 1 ]; then
    echo "$name: the bench passed at $level's own depth of $depth"
  else
    echo "$name: FAIL, the bench passed with a depth one edge off $level's $depth"
  fi
  exit 1
fi
if [ "$true_depth" -eq 1 ]; then
  echo "$name: FAIL, the bench failed at $level's own depth of $depth"
else
  echo "$name: PASS, the bench failed at depths ${depths[*]}, one edge off $level's $depth"
fi
