#!/usr/bin/env python3
"""Summary of a routed level's timing, clocks, figures and power for its run record.

It stops on any input, section, table row or figure that is missing or does not parse.
"""
import argparse
import collections
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

CLOCKS = ["clk_core", "clk_pix", "clk_ctl"]
BRIDGE_CLOCKS = {
    "u_reg_if.bridge_req": "clk_ctl",
    "u_reg_if.u_bridge_ack_sync.stage1": "clk_ctl",
    "u_reg_bridge_core.u_req_sync.stage1": "clk_core",
    "u_reg_bridge_core.ack": "clk_core",
}
CROSSINGS = ["request", "access", "acknowledge", "read_data"]
HEADERS = {
    "record_paths.tsv": "class rank slack_ns launch_ns cells cell_ns wire_ns capture_ns uncertainty_ns crpr_ns "
                        "check_ns largest_ns largest startpoint endpoint stages",
    "insert_enable.tsv": "lane endpoint loop_slack_ns loop_startpoint head_slack_ns head_startpoint",
    "bridge.tsv": "crossing bound_ns arrival_ns setup_ns arrival_setup_ns launch_ns capture_ns slack_ns "
                  "startpoint endpoint",
    "bridge_clocks.tsv": "register clock arrival_ns",
    "chord_banks.tsv": "bank macro_clock_ns captures capture_mean_ns capture_min_ns capture_max_ns lead_ns "
                       "read_slack_ns worst_endpoint",
    "endpoints.tsv": "slack_ns group class lane endpoint startpoint",
}
FIGURES = ["placed_cells", "utilisation_pct", "cell_area_um2", "synth_cells", "registers", "power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


def read_tsv(path, name=None):
    lines = read_lines(path)
    header = HEADERS[name or os.path.basename(path)].split()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}:1: header is not {' '.join(header)}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields):
            raise InputError(f"{path}:{index}: cannot parse {line!r}")
        rows.append(dict(zip(header, fields), line=index))
    return rows


# period_study.tcl's summary

GROUP_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")
CLASS_ROW = re.compile(r"^(\S.*?)\s+(\d+)\s+(?:(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)(?:\s{2}(.*))?|0?-\s+-\s+-)$")


def read_study(path, check):
    lines = read_lines(path)
    where = lambda index: f"{path}:{index + 1}"
    if not lines or not lines[0].startswith(f"== {check}, corner "):
        raise InputError(f"{path}:1: not the {check} summary of flow/period_study.tcl")
    if "== end" not in lines:
        raise InputError(f"{path}: no '== end', the session did not finish")
    study = {"title": lines[0][3:], "groups": {}, "classes": {}, "lines": lines}
    index = 2
    if lines[1].split() != ["group", "endpoints", "failing", "wns", "ns", "tns", "ns"]:
        raise InputError(f"{where(1)}: no group table")
    while index < len(lines) and lines[index]:
        match = GROUP_ROW.match(lines[index])
        if not match:
            raise InputError(f"{where(index)}: cannot parse {lines[index]!r}")
        group, endpoints, failing, wns, tns = match.groups()
        study["groups"][group] = (int(endpoints), int(failing), float(wns), float(tns))
        index += 1
    index += 1
    if index >= len(lines) or not lines[index].startswith("class "):
        raise InputError(f"{where(index)}: no class table")
    study["class_header"] = lines[index]
    index += 1
    while index < len(lines) and lines[index]:
        line = lines[index].rstrip()
        match = CLASS_ROW.match(line)
        if not match:
            raise InputError(f"{where(index)}: cannot parse {lines[index]!r}")
        name, endpoints, failing, worst, tns, lanes = match.groups()
        study["classes"][name] = {
            "endpoints": int(endpoints), "failing": int(failing or 0),
            "worst": float(worst) if worst else None, "tns": float(tns) if tns else 0.0,
            "lanes": lanes or "", "row": lines[index].rstrip()}
        index += 1
    if not study["groups"] or not study["classes"]:
        raise InputError(f"{path}: empty group or class table")
    for group, (endpoints, failing, wns, tns) in study["groups"].items():
        if (failing > 0) != (wns < 0):
            raise InputError(f"{path}: group {group} has {failing} failing endpoints at a worst of {wns}")
    study["signoff"] = [line for line in lines if line.startswith("against sign-off:")]
    if check == "setup":
        loop = [i for i, line in enumerate(lines) if line.startswith("sorter loop ")]
        if len(loop) != 1:
            raise InputError(f"{path}: no sorter loop line")
        study["loop"] = lines[loop[0]:loop[0] + 2]
    return study


def failing_registers(path, classes):
    counts = collections.defaultdict(collections.Counter)
    for row in read_tsv(path, "endpoints.tsv"):
        slack = number(row["slack_ns"], f"{path}:{row['line']}")
        if slack < 0:
            register = re.sub(r"\[\d+\]", "", row["endpoint"].split("/")[0]).split("$")[0].split(".")[-1]
            counts[row["class"]][register] += 1
    for name, data in classes.items():
        if sum(counts[name].values()) != data["failing"]:
            raise InputError(f"{path}: {sum(counts[name].values())} failing endpoints of {name}, "
                             f"the summary has {data['failing']}")
    return counts


# sections of the summary

def table(header, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    out = []
    for row in [header] + rows:
        cells = [f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)]
        out.append("  ".join(cells).rstrip())
    return out


def timing_section(study, check, registers):
    out = [f"== {study['title']}", ""]
    body = []
    for group, (endpoints, failing, wns, tns) in sorted(study["groups"].items()):
        body.append([group, endpoints, failing, f"{wns:+.4f}", f"{tns:.4f}"])
    out += table(["group", "endpoints", "failing", "wns ns", "tns ns"], body)
    out.append("")
    body = []
    for name, data in study["classes"].items():
        worst = "-" if data["worst"] is None else f"{data['worst']:+.4f}"
        body.append([name, data["endpoints"], data["failing"], worst, f"{data['tns']:.4f}", data["lanes"]])
    out += table(["class", "endpoints", "failing", "worst ns", "tns ns", "failing by lane"], body,
                 ["<", ">", ">", ">", ">", "<"])
    failing = [name for name, data in study["classes"].items() if data["failing"]]
    out.append("")
    if failing:
        out.append(f"failing registers by class ({check}):")
        for name in failing:
            groups = ", ".join(f"{register} {count}" for register, count in registers[name].most_common())
            out.append(f"  {name}: {groups}")
    else:
        out.append(f"no class fails {check}")
    out += study["signoff"] or ["against sign-off: not compared (no sign-off slacks given)"]
    return out


def paths_section(rows, check):
    out = [f"== {check}: three worst endpoints of each failing class, ns", ""]
    if not rows:
        return out + ["no class fails"]
    body = []
    for row in rows:
        where = f"record_paths.tsv:{row['line']}"
        values = {key: number(row[key], where) for key in ("slack_ns", "launch_ns", "cell_ns", "wire_ns",
                                                             "capture_ns", "uncertainty_ns", "crpr_ns",
                                                             "check_ns", "largest_ns")}
        body.append([row["class"], row["rank"], f"{values['slack_ns']:+.4f}", f"{values['launch_ns']:.3f}",
                     row["cells"], f"{values['cell_ns']:.3f}", f"{values['wire_ns']:.3f}",
                     f"{values['capture_ns']:.3f}", f"{values['uncertainty_ns']:.3f}", f"{values['crpr_ns']:.3f}",
                     f"{values['check_ns']:.3f}"])
    out += table(["class", "#", "slack", "launch", "cells", "cell", "wire", "capture", "uncert", "crpr", "check"],
                 body)
    out.append("")
    for row in rows:
        out.append(f"{row['class']} {row['rank']}: {row['stages']}")
        out.append(f"  largest stage {number(row['largest_ns'], 'record_paths.tsv'):.3f} {row['largest']}")
    return out


def insert_section(rows, reserve):
    lanes = collections.OrderedDict()
    for row in rows:
        lanes.setdefault(row["lane"], []).append(row)
    body = []
    for lane, members in lanes.items():
        line = [lane, len(members)]
        for kind in ("loop", "head"):
            timed = [(number(row[f"{kind}_slack_ns"], f"insert_enable.tsv:{row['line']}"), row)
                     for row in members if row[f"{kind}_slack_ns"] != "-"]
            if not timed:
                line += ["-", "-", "-", "-"]
                continue
            worst, row = min(timed, key=lambda item: item[0])
            below = sum(1 for slack, _ in timed if slack < reserve)
            start = row[f"{kind}_startpoint"].split("$")[0].split(".")[-1]
            end = row["endpoint"].split("$")[0].split(".")[-1]
            line += [f"{worst:+.4f}", f"{start} to {end}", len(timed), below]
        body.append(line)
    out = [f"== sorter insert enable, setup at the slow corner (every entry register data input of each lane; "
           f"below: endpoints under {reserve} ns)", ""]
    out += table(["lane", "inputs", "loop worst", "loop path", "timed", "below", "head worst", "head path", "timed",
                  "below"], body, ["<", ">", ">", "<", ">", ">", ">", "<", ">", ">"])
    loop = [number(row["loop_slack_ns"], "insert_enable.tsv") for row in rows if row["loop_slack_ns"] != "-"]
    head = [number(row["head_slack_ns"], "insert_enable.tsv") for row in rows if row["head_slack_ns"] != "-"]
    out.append("")
    out.append(f"all lanes: loop worst {min(loop):+.4f} ns, {sum(s < reserve for s in loop)} of {len(loop)} below "
               f"{reserve} ns; head worst {min(head):+.4f} ns, {sum(s < reserve for s in head)} of {len(head)} "
               f"below {reserve} ns")
    untimed = sum(1 for row in rows for kind in ("loop", "head") if row[f"{kind}_slack_ns"] == "-")
    if untimed:
        out.append(f"{untimed} inputs have no path of one kind")
    return out


def bridge_section(rows, clocks, skew):
    out = ["== register bridge crossings, setup at the slow corner, ns (arrival from the launch clock pin to the "
           "capture data pin, with setup)", ""]
    body = []
    for crossing in CROSSINGS:
        members = [row for row in rows if row["crossing"] == crossing]
        if not members:
            raise InputError(f"bridge.tsv: no path of the {crossing} crossing")
        values = [{key: number(row[key], f"bridge.tsv:{row['line']}") for key in
                   ("bound_ns", "arrival_ns", "setup_ns", "arrival_setup_ns", "slack_ns")} for row in members]
        worst = min(range(len(members)), key=lambda i: values[i]["slack_ns"])
        bounds = sorted({value["bound_ns"] for value in values})
        start = members[worst]["startpoint"].split("$")[0]
        end = members[worst]["endpoint"].split("$")[0]
        body.append([crossing, len(members), "/".join(f"{b:.3f}" for b in bounds),
                     f"{values[worst]['arrival_ns']:.4f}", f"{values[worst]['setup_ns']:.4f}",
                     f"{values[worst]['arrival_setup_ns']:.4f}", f"{values[worst]['slack_ns']:+.4f}",
                     f"{start} to {end}"])
    out += table(["crossing", "paths", "bound", "arrival", "setup", "with setup", "slack", "worst path"], body,
                 ["<", ">", ">", ">", ">", ">", ">", "<"])
    arrivals = {}
    for row in clocks:
        arrivals[row["register"]] = (row["clock"], number(row["arrival_ns"], f"bridge_clocks.tsv:{row['line']}"))
    if set(arrivals) != set(BRIDGE_CLOCKS) or len(clocks) != len(BRIDGE_CLOCKS):
        raise InputError(f"bridge_clocks.tsv: registers {sorted(arrivals)}, expected {sorted(BRIDGE_CLOCKS)}")
    for register, clock in BRIDGE_CLOCKS.items():
        if arrivals[register][0] != clock:
            raise InputError(f"bridge_clocks.tsv: {register} is on {arrivals[register][0]}, not {clock}")
    out += ["", "clock arrivals (late, slow corner, with the derate):"]
    out += table(["register", "clock", "arrival"], [[register, clock, f"{arrival:.4f}"]
                                                    for register, (clock, arrival) in arrivals.items()])
    out.append("")
    pairs = [("clk_ctl", "u_reg_if.bridge_req", "u_reg_if.u_bridge_ack_sync.stage1"),
             ("clk_core", "u_reg_bridge_core.ack", "u_reg_bridge_core.u_req_sync.stage1")]
    for clock, first, second in pairs:
        difference = arrivals[second][1] - arrivals[first][1]
        verdict = "within" if abs(difference) <= skew else "over"
        out.append(f"skew {clock}: {second} less {first} = {difference:+.4f} ns, {verdict} {skew} ns")
    return out


def banks_section(rows, banks, lead):
    if len(rows) != banks:
        raise InputError(f"chord_banks.tsv: {len(rows)} chord banks, expected {banks}")
    out = [f"== chord banks, setup at the slow corner, ns (late clock arrivals with the derate; lead is the capture "
           f"registers' mean less the macro's A_CLK, against {lead} ns)", ""]
    body = []
    for row in rows:
        where = f"chord_banks.tsv:{row['line']}"
        values = {key: number(row[key], where) for key in ("macro_clock_ns", "capture_mean_ns", "capture_min_ns",
                                                             "capture_max_ns", "lead_ns", "read_slack_ns")}
        if abs(values["capture_mean_ns"] - values["macro_clock_ns"] - values["lead_ns"]) > 2e-4:
            raise InputError(f"{where}: the lead is not the capture mean less the macro clock")
        bank = re.sub(r"g_lane\[(\d+)\]\.u_lane\.g_bank\[(\d+)\]\.u_bank", r"lane \1 bank \2", row["bank"])
        worst = row["worst_endpoint"].split("$")[0].split(".")[-1]
        body.append([bank, f"{values['macro_clock_ns']:.4f}", row["captures"],
                     f"{values['capture_mean_ns']:.4f}",
                     f"{values['capture_min_ns']:.4f} to {values['capture_max_ns']:.4f}",
                     f"{values['lead_ns']:.4f}", f"{values['lead_ns'] - lead:+.4f}",
                     f"{values['read_slack_ns']:+.4f}", worst])
    out += table(["bank", "A_CLK", "captures", "capture mean", "capture range", "lead", f"lead-{lead}",
                  "read slack", "at"], body, ["<", ">", ">", ">", ">", ">", ">", ">", "<"])
    return out


INSERTION_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(?:(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)|-\s+-\s+-)$")


def insertion_section(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("== insertion delay"):
        raise InputError(f"{path}:1: not the insertion table of flow/handoff_insertion.tcl")
    if len(lines) < 2 or lines[1].split() != ["clock", "sinks", "count", "mean", "min", "max"]:
        raise InputError(f"{path}:2: no table header")
    rows = {}
    for index, line in enumerate(lines[2:], 3):
        match = INSERTION_ROW.match(line)
        if not match:
            raise InputError(f"{path}:{index}: cannot parse {line!r}")
        clock, sinks, count, mean, low, high = match.groups()
        rows[(clock, sinks)] = (int(count), mean and float(mean), low and float(low), high and float(high))
    needed = [(clock, "registers") for clock in CLOCKS] + [("clk_pix", "key_out")]
    for key in needed:
        if key not in rows or rows[key][1] is None:
            raise InputError(f"{path}: no row of {key[0]} {key[1]}")
    out = [f"== clock insertion delay, {lines[0][len('== insertion delay, '):]} (sign-off parasitics, no derate)", ""]
    body = []
    for (clock, sinks), (count, mean, low, high) in rows.items():
        if mean is None:
            continue
        label = "key output registers" if sinks == "key_out" else sinks
        spread = "skew" if sinks == "registers" else "spread"
        body.append([clock, label, count, f"{mean:.3f}", f"{low:.3f}", f"{high:.3f}", f"{high - low:.3f} ({spread})"])
    out += table(["clock", "sinks", "count", "mean", "min", "max", "max less min"], body,
                 ["<", "<", ">", ">", ">", ">", "<"])
    return out


def figures_section(report_path, final_path, cells_path):
    try:
        with open(report_path) as file:
            report = json.load(file)
    except OSError as error:
        raise InputError(f"{report_path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path}: {error}") from None
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{report_path}: no figure {', '.join(missing)}")
    final = {}
    for line in read_lines(final_path):
        match = re.match(r"^(cells|utilization)\s+(\d+(?:\.\d+)?)(?:\s+(\d+))?", line)
        if match and match.group(1) not in final:
            final[match.group(1)] = (float(match.group(2)), match.group(3) and float(match.group(3)))
    if set(final) != {"cells", "utilization"} or final["cells"][1] is None:
        raise InputError(f"{final_path}: no cells or utilization line in the run record")
    total = None
    macro_count = listed = 0
    area_line = False
    for line in read_lines(cells_path):
        match = re.match(r"^\s*(\d+)\s+\S+\s+cells$", line)
        if match:
            total = int(match.group(1))
        match = re.match(r"^\s*(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)$", line)
        if match:
            listed += int(match.group(1))
            macro_count += int(match.group(1)) if match.group(2).startswith("RM_IHPSG13_") else 0
        area_line = area_line or line.strip().startswith("Chip area for module")
    if total is None or macro_count == 0 or not area_line:
        raise InputError(f"{cells_path}: no cell total, no macro lines or no chip area line")
    if listed != total:
        raise InputError(f"{cells_path}: the cell lines add up to {listed}, not the total of {total}")
    checks = [
        (final["cells"][0] == figures["placed_cells"], f"placed cells {final['cells'][0]:.0f} in {final_path}, "
                                                       f"{figures['placed_cells']} in {report_path}"),
        (abs(final["cells"][1] - figures["cell_area_um2"]) <= 1.0, f"cell area {final['cells'][1]} in {final_path}, "
                                                                   f"{figures['cell_area_um2']} in {report_path}"),
        (abs(final["utilization"][0] - figures["utilisation_pct"]) <= 0.05,
         f"utilization {final['utilization'][0]} in {final_path}, {figures['utilisation_pct']} in {report_path}"),
        (total - macro_count == figures["synth_cells"], f"synthesized cells {total} less {macro_count} macros in "
                                                        f"{cells_path}, {figures['synth_cells']} in {report_path}"),
    ]
    for good, text in checks:
        if not good:
            raise InputError(f"figures differ: {text}")
    out = ["== figures (sign-off report, checked against the final report and the synthesis cell list)", ""]
    out += table(["figure", "value"], [
        ["placed instances", f"{figures['placed_cells']:,}"],
        ["utilization, spares counted", f"{figures['utilisation_pct']:.2f}%"],
        ["cell area", f"{figures['cell_area_um2']:,.0f} um2"],
        ["synthesized cells, macros not counted", f"{figures['synth_cells']:,}"],
        ["registers", f"{figures['registers']:,}"],
        ["power, workload", f"{figures['power_mw']:.3f} mW"],
        ["clock, sequential, combinational, macro",
         ", ".join(f"{figures[name]:.3f}" for name in ("clock_power_mw", "sequential_power_mw",
                                                       "combinational_power_mw", "macro_power_mw")) + " mW"],
    ], ["<", ">"])
    return out, figures


def rst_block(lines, title, path):
    try:
        start = lines.index(title)
    except ValueError:
        raise InputError(f"{path}: no section {title!r}") from None
    rules = [i for i in range(start + 1, min(start + 200, len(lines))) if lines[i].startswith("====")]
    if len(rules) < 3:
        raise InputError(f"{path}: the table of {title!r} is not complete")
    return lines[rules[0]:rules[2] + 1]


def power_section(path, figures):
    lines = read_lines(path)
    if not lines:
        raise InputError(f"{path}: empty")
    match = re.match(r"^instances (\d+), total (\d+\.\d+) mW, unit totals add up to (\d+\.\d+) mW$", lines[0])
    if not match:
        raise InputError(f"{path}:1: cannot parse {lines[0]!r}")
    if abs(float(match.group(2)) - figures["power_mw"]) > 1e-3:
        raise InputError(f"{path}: total {match.group(2)} mW, the report's power_mw is {figures['power_mw']:.4f}")
    matched = [line for line in lines if re.match(r"^the report's power_mw \d+\.\d+ matches the instance table$",
                                                 line)]
    if len(matched) != 1:
        raise InputError(f"{path}: no line that the report's power_mw matches the instance table")
    units = rst_block(lines, "Power by unit", path)
    total = 0.0
    for line in units[3:-1]:
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) != 7:
            raise InputError(f"{path}: cannot parse the unit row {line!r}")
        total += number(fields[5], f"{path}: unit {fields[0]}")
    if abs(total - float(match.group(2))) > 0.005:
        raise InputError(f"{path}: the unit rows add up to {total:.4f} mW, not {match.group(2)}")
    out = ["== power by unit at the workload (sign-off power table, scripts/power_units.py)", "", lines[0], matched[0],
           ""]
    out += units + ["", "clock network by clock", ""] + rst_block(lines, "Clock network by clock (clock gates are also "
                                                                        "counted in their units)", path)
    out += ["", "sign-off groups", ""] + rst_block(lines, "Sign-off groups (clock and register lists of the power "
                                                        "check, macros by cell)", path)
    return out


def reference_section(study, path):
    reference = read_study(path, "setup")
    out = [f"== setup by class against {path}", f"   ({reference['title']})", ""]
    names = [name for name, data in study["classes"].items()
             if data["failing"] or reference["classes"].get(name, {}).get("failing")]
    if not names:
        return out + ["no class fails on either side"]
    body = []
    for name in names:
        here = study["classes"][name]
        there = reference["classes"].get(name)
        if there is None:
            raise InputError(f"{path}: no class {name}")
        body.append([name, here["failing"], there["failing"], f"{here['worst']:+.4f}", f"{there['worst']:+.4f}",
                     f"{here['worst'] - there['worst']:+.4f}", f"{here['tns']:.4f}", f"{there['tns']:.4f}",
                     f"{here['tns'] - there['tns']:+.4f}"])
    out += table(["class", "failing", "ref", "worst", "ref", "change", "tns", "ref", "change"], body)
    return out


def summarize(options):
    timing = options.timing
    setup = read_study(os.path.join(timing, "setup", "summary.txt"), "setup")
    hold = read_study(os.path.join(timing, "hold", "summary.txt"), "hold")
    out = [f"== run record measurements of {options.name}", ""]
    out += [f"{label}: {path}" for label, path in (
        ("timing sessions", options.timing), ("sign-off report", options.report),
        ("final report", options.final_report), ("synthesis cells", options.cells))] + [""]
    for study, check in ((setup, "setup"), (hold, "hold")):
        registers = failing_registers(os.path.join(timing, check, "endpoints.tsv"), study["classes"])
        out += timing_section(study, check, registers) + [""]
    out += ["sorter loop as the flow's report measures it, ns:"] + setup["loop"] + [""]
    for check, study in (("setup", setup), ("hold", hold)):
        rows = read_tsv(os.path.join(timing, check, "record_paths.tsv"))
        failing = [name for name, data in study["classes"].items() if data["failing"]]
        if sorted({row["class"] for row in rows}) != sorted(failing):
            raise InputError(f"{check}/record_paths.tsv: classes {sorted({row['class'] for row in rows})}, "
                             f"failing classes {sorted(failing)}")
        out += paths_section(rows, check) + [""]
    out += insert_section(read_tsv(os.path.join(timing, "setup", "insert_enable.tsv")), options.reserve) + [""]
    out += bridge_section(read_tsv(os.path.join(timing, "setup", "bridge.tsv")),
                          read_tsv(os.path.join(timing, "setup", "bridge_clocks.tsv")), options.skew) + [""]
    out += banks_section(read_tsv(os.path.join(timing, "setup", "chord_banks.tsv")), options.banks,
                         options.lead) + [""]
    out += insertion_section(options.insertion) + [""]
    figures_lines, figures = figures_section(options.report, options.final_report, options.cells)
    out += figures_lines + [""]
    if options.power:
        out += power_section(options.power, figures) + [""]
    else:
        out += ["== power by unit at the workload", "", "not produced: no output of scripts/power_units.py was given",
                ""]
    if options.reference:
        out += reference_section(setup, options.reference) + [""]
    out.append("== end")
    return "\n".join(out) + "\n"


# self-test: each input damaged in a copy must stop the summary

def drop_line(pattern, every=False):
    def change(text):
        lines = text.splitlines(keepends=True)
        hits = [i for i, line in enumerate(lines) if re.search(pattern, line)]
        if not hits:
            raise AssertionError(f"self-test: nothing matches {pattern!r}")
        for index in reversed(hits if every else hits[:1]):
            del lines[index]
        return "".join(lines)
    return change


def drop_last_field(number):
    def change(text):
        lines = text.splitlines(keepends=True)
        lines[number - 1] = lines[number - 1].rstrip("\n").rsplit("\t", 1)[0] + "\n"
        return "".join(lines)
    return change


def truncate(fraction):
    return lambda text: text[:int(len(text) * fraction)]


def self_test(options):
    timing = options.timing
    cases = [
        ("setup summary cut short", os.path.join(timing, "setup", "summary.txt"), truncate(0.5), "no '== end'"),
        ("a class row garbled", os.path.join(timing, "setup", "summary.txt"),
         lambda text: re.sub(r"(?m)^(crossing units\s+\d+\s+)\d+", r"\1x", text, count=1), "cannot parse"),
        ("hold summary without its class table", os.path.join(timing, "hold", "summary.txt"),
         lambda text: re.sub(r"(?ms)^class .*?^$", "", text, count=1), "class table"),
        ("a worst-path row cut", os.path.join(timing, "setup", "record_paths.tsv"),
         drop_last_field(2), "cannot parse"),
        ("a failing class without its paths", os.path.join(timing, "setup", "record_paths.tsv"),
         drop_line(r"^crossing units\t", every=True), "record_paths.tsv: classes"),
        ("a sorter row with a word for a slack", os.path.join(timing, "setup", "insert_enable.tsv"),
         lambda text: re.sub(r"(?m)^(0\t\S+\t)[-0-9.]+", r"\1slow", text, count=1), "is not a number"),
        ("a bridge clock missing", os.path.join(timing, "setup", "bridge_clocks.tsv"),
         drop_line(r"^u_reg_bridge_core\.ack\t"), "bridge_clocks.tsv: registers"),
        ("the acknowledge crossing missing", os.path.join(timing, "setup", "bridge.tsv"),
         drop_line(r"^acknowledge\t"), "no path of the acknowledge crossing"),
        ("a chord bank missing", os.path.join(timing, "setup", "chord_banks.tsv"), drop_line(r"^g_lane\[3\]"),
         "chord banks, expected"),
        ("no key output row", options.insertion, drop_line(r"key_out"), "no row of clk_pix key_out"),
        ("insertion table cut", options.insertion, truncate(0.6), "cannot parse"),
        ("power table without its unit section", options.power, drop_line(r"^Power by unit$"), "no section"),
        ("a unit row missing", options.power, drop_line(r"^flattener "), "unit rows add up"),
        ("sign-off report without placed cells", options.report,
         lambda text: text.replace('"placed_cells"', '"placed_cells_gone"'), "no figure placed_cells"),
        ("final report cut before utilization", options.final_report, drop_line(r"^utilization"),
         "no cells or utilization line"),
        ("synthesis cell list cut", options.cells, truncate(0.5), "no cell total"),
        ("endpoint table short of a failing endpoint", os.path.join(timing, "setup", "endpoints.tsv"),
         drop_line(r"^-0\.\d+\tclk_core\tflattener\t"), "failing endpoints of flattener"),
    ]
    work = os.path.abspath(options.work or tempfile.mkdtemp(prefix="record_summary_"))
    shutil.rmtree(work, ignore_errors=True)
    base = os.path.join(work, "inputs")
    sources = {
        "timing": timing, "insertion": options.insertion, "power": options.power, "report": options.report,
        "final_report": options.final_report, "cells": options.cells}
    copies = {}
    os.makedirs(base)
    for check in ("setup", "hold"):
        os.makedirs(os.path.join(base, "timing", check))
        for name in ("summary.txt", "endpoints.tsv", "record_paths.tsv", "insert_enable.tsv", "bridge.tsv",
                     "bridge_clocks.tsv", "chord_banks.tsv"):
            source = os.path.join(timing, check, name)
            if os.path.exists(source):
                shutil.copy(source, os.path.join(base, "timing", check, name))
    copies["timing"] = os.path.join(base, "timing")
    for key in ("insertion", "power", "report", "final_report", "cells"):
        copies[key] = os.path.join(base, key + "_" + os.path.basename(sources[key]))
        shutil.copy(sources[key], copies[key])

    def command(paths):
        line = [sys.executable, os.path.abspath(__file__), "--name", options.name, "--timing", paths["timing"],
                "--insertion", paths["insertion"], "--power", paths["power"], "--report", paths["report"],
                "--final-report", paths["final_report"], "--cells", paths["cells"], "--banks", str(options.banks),
                "--reserve", str(options.reserve), "--skew", str(options.skew), "--lead", str(options.lead),
                "--out", os.path.join(work, "summary.txt")]
        return line

    def mapped(path):
        for key, source in sources.items():
            if path == source:
                return copies[key]
        if path.startswith(timing + os.sep):
            return os.path.join(copies["timing"], os.path.relpath(path, timing))
        raise AssertionError(path)

    # three cases damage the rows of failing classes, which inputs with no failing class lack
    with open(os.path.join(timing, "setup", "record_paths.tsv")) as file:
        any_failing = len(file.read().splitlines()) > 1
    needs_failing = {"a worst-path row cut", "a failing class without its paths",
                     "endpoint table short of a failing endpoint"}
    skipped = 0
    failed = 0
    done = subprocess.run(command(copies), capture_output=True, text=True)
    passed = done.returncode == 0
    failed += not passed
    print(f"{'ok  ' if passed else 'FAIL'} the inputs as they are: exit {done.returncode}"
          f"{'' if passed else ', ' + (done.stderr.strip() or done.stdout.strip())}")
    for title, path, change, message in cases:
        if title in needs_failing and not any_failing:
            skipped += 1
            print(f"skip {title}: no class fails in these inputs, so there is no such row to damage")
            continue
        target = mapped(path)
        with open(target) as file:
            original = file.read()
        with open(target, "w") as file:
            file.write(change(original))
        done = subprocess.run(command(copies), capture_output=True, text=True)
        with open(target, "w") as file:
            file.write(original)
        output = (done.stderr + done.stdout).strip()
        passed = done.returncode == 1 and message in output
        failed += not passed
        print(f"{'ok  ' if passed else 'FAIL'} {title}: exit {done.returncode}, {output.splitlines()[-1] if output else '(no output)'}")
    total = len(cases) + 1 - skipped
    print(f"self-test: {'PASS' if not failed else 'FAIL'}, {total - failed} of {total} cases as expected"
          f"{f', {skipped} skipped' if skipped else ''}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="level named in the summary")
    parser.add_argument("--timing", required=True, help="folder with the setup and hold sessions")
    parser.add_argument("--insertion", required=True, help="insertion table of flow/handoff_insertion.tcl")
    parser.add_argument("--power", help="output of scripts/power_units.py (without it the summary says so)")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--final-report", required=True, help="report.txt of the final stage")
    parser.add_argument("--cells", required=True, help="cells.txt of synthesis")
    parser.add_argument("--banks", type=int, required=True, help="number of chord banks")
    parser.add_argument("--reserve", type=float, required=True, help="setup slack kept for the insert enable, ns")
    parser.add_argument("--skew", type=float, required=True, help="skew each bridge clock may take, ns")
    parser.add_argument("--lead", type=float, required=True, help="lead of a chord bank's clock, ns")
    parser.add_argument("--reference", help="setup summary.txt of another run to compare the classes with")
    parser.add_argument("--out", help="summary file")
    parser.add_argument("--self-test", action="store_true", help="damage each input in a copy and expect a stop")
    parser.add_argument("--work", help="folder of the self-test")
    options = parser.parse_args()
    if options.self_test:
        return self_test(options)
    if not options.out:
        parser.error("--out is needed")
    try:
        text = summarize(options)
    except InputError as error:
        print(f"record_summary: {error}", file=sys.stderr)
        return 1
    with open(options.out, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
