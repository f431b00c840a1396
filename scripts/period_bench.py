#!/usr/bin/env python3
"""A level's bench at a list of clk_core periods, each on a scratch configuration of its own."""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
LIMITS = re.compile(r"with no run \(limit (\d+)\) and \d+ during a run \(limit (\d+)\)")


class Unread(Exception):
    pass


def first_error(log):
    if not log.is_file():
        return None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR"):
            return line
    return None


def read_period(out, period, runs_expected):
    report = out / "signoff" / "report.json"
    if not report.is_file():
        raise Unread(f"{report} is missing")
    checks = json.loads(report.read_text()).get("checks", {})
    design = checks.get("design")
    if not design or design.get("status") != "pass":
        raise Unread(f"the design check did not pass ({design.get('status') if design else 'not run'})")
    bench = checks.get("bench")
    if not bench:
        raise Unread("the report has no bench check")

    items = {item["name"]: item for item in bench.get("items", [])}
    runs = [item for name, item in items.items() if name.startswith("run/")]
    if len(runs) != runs_expected:
        raise Unread(f"{len(runs)} runs in the report, expected {runs_expected}")

    # the clocks are judged only when a run passed
    if "clock/clk_core" not in items and any(item["status"] == "pass" for item in runs):
        raise Unread(f"the report does not say that clk_core ran at {period} ns")

    failing = []
    for item in runs:
        if item["status"] == "pass":
            continue
        name = item["name"][len("run/"):]
        line = first_error(out / "signoff" / "bench" / f"run.{name}.log") or item.get("text", "no message")
        failing.append((name, line))
    for name, item in items.items():
        if not name.startswith("run/") and item["status"] != "pass":
            failing.append((name, item.get("text", "no message")))

    # descriptor limits with no run and during a run, as the workload printed them
    limits = "-"
    workload = next((item for item in runs if item["name"].startswith("run/test=workload")), None)
    if workload and workload["status"] == "pass":
        log = out / "signoff" / "bench" / f"run.{workload['name'][len('run/'):]}.log"
        match = LIMITS.search(log.read_text(errors="replace")) if log.is_file() else None
        if not match:
            raise Unread(f"{log} gives no descriptor limits")
        limits = f"{match.group(1)} / {match.group(2)}"
    seconds = bench.get("figures", {}).get("rtl_simulation_s", {}).get("value")
    return len(runs) - sum(1 for item in runs if item["status"] != "pass"), failing, limits, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("periods", nargs="+")
    args = parser.parse_args()

    config = pathlib.Path(args.config)
    design = json.loads(pathlib.Path(args.design).read_text())
    runs_expected = len(design["bench"]["plusargs"])
    out = pathlib.Path(args.out)
    rows = []
    status = 0

    for period in args.periods:
        folder = out / period
        shutil.rmtree(folder, ignore_errors=True)

        # scratch configuration
        result = subprocess.run([sys.executable, str(SCRIPTS / "period_config.py"), "--config", str(config),
                                 "--design", args.design, "--views", args.views, "--constraints", args.constraints,
                                 "--period", period, "--out", str(folder / "config")])
        if result.returncode != 0:
            rows.append((period, "not run", "-", "-", [("period_config.py", f"exit {result.returncode}")]))
            status = 1
            continue

        # design and bench; exit 1 is a failing check, which the report tells
        log = folder / "signoff.log"
        with open(log, "w") as stream:
            result = subprocess.run(["signoff", "run", str(folder / "config" / config.name), "-j", str(args.cores),
                                     "--only", "design,bench", "--out", str(folder / "signoff")],
                                    stdout=stream, stderr=subprocess.STDOUT)
        try:
            if result.returncode not in (0, 1):
                raise Unread(f"signoff exited {result.returncode}, see {log}")
            passed, failing, limits, seconds = read_period(folder, period, runs_expected)
        except (Unread, KeyError, ValueError) as error:
            rows.append((period, "not read", "-", "-", [("report", str(error))]))
            status = 1
            continue
        if failing or result.returncode != 0:
            status = 1
        if result.returncode != 0 and not failing:
            failing = [("signoff", f"exit 1 with every run passing, see {log}")]
        rows.append((period, f"{passed} of {runs_expected}", limits,
                     f"{seconds:.1f}" if seconds is not None else "-", failing))
        print(f"period_bench: {period} ns, {passed} of {runs_expected} runs passed", flush=True)

    # table
    lines = [f"{'period ns':<10} {'runs passed':<12} {'limits':<8} {'sim s':<6} failing runs"]
    for period, passed, limits, seconds, failing in rows:
        first = f"{failing[0][0]}: {failing[0][1]}" if failing else ""
        lines.append(f"{period:<10} {passed:<12} {limits:<8} {seconds:<6} {first}".rstrip())
        for name, message in failing[1:]:
            lines.append(f"{'':<10} {'':<12} {'':<8} {'':<6} {name}: {message}")
    table = "\n".join(lines) + "\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / "table.txt").write_text(table)
    print(table, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
