#!/usr/bin/env bash
# tools/equivalence.sh LAYOUT.def|NETLIST.v [WORK]
# LANES, HINTS (a stages folder of gatesyn), EQUIV_BUDGET in seconds and DESIGN_JSON (the design's
# description, whose paths count from the project's root) may come from the environment
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")

if [ $# -lt 1 ] || [ ! -s "$1" ]; then
  echo "equivalence: no layout or netlist given, or it is empty: ${1:-}" >&2
  exit 2
fi
layout=$(realpath "$1")

for tool in gatesyn laypnr eqcheck python3; do
  command -v "$tool" > /dev/null || { echo "equivalence: $tool is not on PATH" >&2; exit 2; }
done
: "${PDK_ROOT:?equivalence: PDK_ROOT is not set}"
: "${FLOW_HOME:?equivalence: FLOW_HOME is not set}"

# eqcheck refuses a path through a link, and inputs in its own folder
work=$(realpath -m "${2:-$root/build/equivalence}")
if [ -d "$work" ] && [ -n "$(ls -A "$work")" ] && [ ! -f "$work/job.yaml" ]; then
  echo "equivalence: $work holds other files, so it is not emptied" >&2
  exit 2
fi
rm -rf "$work"
mkdir -p "$work/in" "$work/out"

# views
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
description=$(realpath "${DESIGN_JSON:-$root/design.json}")
[ -s "$description" ] || { echo "equivalence: no design description at $description" >&2; exit 2; }
design=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$description")
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$description")
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef")
for macro in $macros; do
  libraries+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
  lefs+=("$sram/lef/$macro.lef")
done
for view in "${libraries[@]}" "${lefs[@]}"; do
  [ -s "$view" ] || { echo "equivalence: missing view $view" >&2; exit 2; }
done

# netlist of the layout
case "$layout" in
  *.def)
    {
      for lef in "${lefs[@]}"; do echo "read_lef $lef"; done
      echo "read_def $layout"
      echo "write_verilog $work/in/layout.v"
    } > "$work/to_verilog.tcl"
    laypnr -no_init -no_splash -exit "$work/to_verilog.tcl" > "$work/to_verilog.log" 2>&1 || {
      tail -20 "$work/to_verilog.log" >&2
      echo "equivalence: the layout could not be written as a netlist" >&2
      exit 2
    }
    ;;
  *.v)
    cp "$layout" "$work/in/layout.v"
    ;;
  *)
    echo "equivalence: $layout is neither DEF nor Verilog" >&2
    exit 2
    ;;
esac

# The RTL ties scan_out low and the layout stitches the chains to it, so the port comes off
# both sides. scan_en is held at 0 in the job, so the chains themselves are not compared.
python3 - "$work/in/layout.v" "$work/in/net.v" "$design" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);", text, re.S)
if not head or not re.search(r"\boutput\s+\[7:0\]\s+scan_out\s*;", text):
    sys.exit(f"equivalence: no module {top} with the output scan_out[7:0] in {source}")
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput\s+(\[7:0\]\s+scan_out\s*;)", r"wire \1", text, count=1)
open(target, "w").write(text)
EOF

# reference
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$description")
parameters=()
[ -n "${LANES:-}" ] && parameters=(-G "LANES=$LANES")
lib_flags=()
for lib in "${libraries[@]}"; do lib_flags+=(--lib "$lib"); done
(cd "$root" && gatesyn ref --top "$design" "${lib_flags[@]}" "${parameters[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl) > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log" >&2
  echo "equivalence: the reference could not be written" >&2
  exit 2
}

# job
liberty=$(printf "'%s', " "${libraries[@]}")
hints=""
if [ -n "${HINTS:-}" ]; then
  [ -f "$HINTS/hints.lec" ] || { echo "equivalence: $HINTS holds no hints.lec" >&2; exit 2; }
  hints="'$(realpath "$HINTS")'"
fi
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$hints|" -e "s|@BUDGET@|${EQUIV_BUDGET:-600}|" -e "s|@TOP@|$design|g" \
  "$here/equivalence.yaml" > "$work/job.yaml"

# proof
set +e
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.log" 2>&1
status=$?
set -e
grep -E 'Verdict|diagnosis' "$work/eqcheck.log" | cut -c1-400 || true
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL, eqcheck exit $status (log in $work/eqcheck.log)"
  exit 1
fi
echo "equivalence: PASS, $layout equals the RTL"
