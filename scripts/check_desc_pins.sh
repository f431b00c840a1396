#!/bin/bash
# usage: scripts/check_desc_pins.sh NETLIST [--selftest]
# TOP names the netlist's top module, trough_msk unless given.
# With --selftest the check must fail on a copy of the netlist in which the
# A_MEN flop takes the core reset asynchronously.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
netlist=$1

run_check() {
  NETLIST=$1 openroad -exit -no_init -no_splash "$here/check_desc_pins.tcl" 2>&1 | grep -v "ORD-2011"
}

if [ "${2:-}" != "--selftest" ]; then
  run_check "$netlist"
  exit ${PIPESTATUS[0]}
fi

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
python3 - "$netlist" "$scratch/bad.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
instances = re.findall(r"sg13g2_dfrbp\w*\s+(\\\S+)\s*\((.*?)\);", text, re.S)
reset_net = None
men_flop = None
for name, body in instances:
    reset = re.search(r"\.RESET_B\(([^)]*)\)", body)
    if "u_desc_port.men" in name:
        men_flop = (name, reset.group(1))
    elif "u_desc_port.access_done" in name:
        reset_net = reset.group(1)
if men_flop is None or reset_net is None:
    sys.exit("selftest: flops not found in the netlist")
start = text.index(men_flop[0])
end = text.index(");", start)
body = text[start:end].replace(".RESET_B(%s)" % men_flop[1], ".RESET_B(%s)" % reset_net)
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
PYTHON
if run_check "$scratch/bad.v" | tail -3; then
  echo "selftest FAILED: the check passed a netlist with an asynchronously reset A_MEN flop"
  exit 1
fi
echo "selftest passed: the check failed on the bad netlist"
