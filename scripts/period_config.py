#!/usr/bin/env python3
"""Scratch sign-off configuration of a level at another clk_core period.

Writes a copy of the level's configuration, limits and design description into a folder, with
clk_core at the new period and its setup uncertainty at 3% of it, the constraints taken from a
folder of copies (make b0_period_study writes them) and the views from a given folder. Every
other line stays as committed. Only checks that need no lock, such as power, can run on it.
"""
import argparse
import json
import pathlib
import re
import sys


def substitute(text, pattern, replacement, expected, what):
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != expected:
        sys.exit(f"period_config: {what}: {count} matches, expected {expected}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of synth.v, final.def and final.gds")
    parser.add_argument("--constraints", required=True, help="folder of the constraint copies")
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    uncertainty = round(0.03 * args.period, 3)
    constraints = pathlib.Path(args.constraints)
    for mode in ("func", "shift"):
        if not (constraints / f"{mode}.sdc").is_file():
            sys.exit(f"period_config: {constraints}/{mode}.sdc is missing")

    # configuration
    config = pathlib.Path(args.config)
    text = config.read_text()
    limits_match = re.search(r'^include = "(.*)"$', text, flags=re.M)
    if not limits_match:
        sys.exit(f"period_config: {config} includes no limits")
    limits = pathlib.Path(limits_match.group(1))
    text = substitute(text, r'^include = ".*"$', f'include = "{out}/{limits.name}"', 1, "include")
    text = substitute(text, r'^design = ".*"$', f'design = "{out}/design.json"', 1, "design")
    text = substitute(text, r'^build = ".*"$', f'build = "{args.views}"', 1, "build")
    for mode in ("func", "shift"):
        text = substitute(text, rf'^sdc = \["\$source/constraints/{mode}\.sdc"\]$',
                          f'sdc = ["{constraints}/{mode}.sdc"]', 1, f"{mode} constraints")
    (out / config.name).write_text(text)

    # limits: clk_core's table only
    text = limits.read_text()
    block = r'(\[\[timing\.clock\]\]\nname = "clk_core"\nmodes = \["func"\]\n)period_ns = [0-9.]+\nuncertainty_ns = \[([0-9.]+), [0-9.]+\]'
    text = substitute(text, block, rf'\g<1>period_ns = {args.period}\nuncertainty_ns = [\g<2>, {uncertainty}]',
                      1, "clk_core in the limits")
    (out / limits.name).write_text(text)

    # design description: the bench's +period_ns follows the first clock
    design = json.loads(pathlib.Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1 or design["clocks"][0]["port"] != "clk_core":
        sys.exit("period_config: clk_core must be the design's first clock")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"period_config: {out} at clk_core {args.period} ns, setup uncertainty {uncertainty} ns")


if __name__ == "__main__":
    main()
