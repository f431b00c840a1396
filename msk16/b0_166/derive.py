"""Gives a copy of B0's design description the grade's clk_core period, as its constraints set it."""
import json
import re
import sys

source, clocks_file = sys.argv[1:]
text = open(clocks_file).read()

# the period is written once, and the clock list must read it from there
found = re.findall(r"^set ::core_period (\d+(?:\.\d+)?)[ \t]*$", text, flags=re.M)
if len(found) != 1:
    sys.exit(f"{clocks_file}: {len(found)} lines set ::core_period to a number, expected 1")
if not re.search(r"^set periods \[list clk_core \$::core_period ", text, flags=re.M):
    sys.exit(f"{clocks_file}: clk_core's period is not taken from ::core_period")
period = float(found[0])

# the bench takes its +period_ns from the first clock
design = json.load(open(source))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
    sys.exit(f"{source}: clk_core is not the first and only clock of its name")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
json.dump(design, sys.stdout, indent=2)
print()
