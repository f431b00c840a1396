#!/usr/bin/env python3
import argparse
import collections
import importlib
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units
from power_units import InputError, rst_table

# 1080p60 field of the video interface
FIELD_RATE_HZ = 60
FIELD_LINES = 1125
ACTIVE_LINES = 1080
LINE_PIX_CYCLES = 1100

LANES = 4
BOXES_PER_LANE = 4
READS_PER_BOX = 64
WORKLOAD = "workload"

LANE_GATE = "g_lane[{}].u_lane.u_clock_gate.u_cell"
FLATTENER_GATE = "u_flattener.u_clock_gate.u_cell"
TABLE_GATE = "u_renderer.u_table_gate.u_cell"
HEADER_GATE = re.compile(r"\.u_header_gate\.u_cell$")
SPAN_GATE = re.compile(r"\.g_span\[\d+\]\.u_span_gate\.u_cell$")

# a box unit runs one clock a pixel pair on a line with a span, two of pipeline, and one on other
# lines to clear its coverage
BOX_PIPELINE = 2

# estimate settings of the candidates
QUIET_TOGGLE = 0.01
MIN_GROUP = 8
LOAD_SHARE = 0.05
FEW_PINS = 12
AMPLE_SLACK_NS = 2.0

# what a repair buffer without a setup endpoint drives
UNTIMED_ENDS = {
    frozenset({"SCE"}): "only scan enable pins",
    frozenset({"RESET_B"}): "only asynchronous reset pins",
    frozenset({"scan_out"}): "only scan outputs",
}

# rows of the register group table, by unit
D_ROWS = [
    ("span buffer read registers", "span buffer read registers (b_q)"),
    ("flattener", "descriptor read register (u_descriptors.q)"),
    ("register bridge, core side", "u_reg_bridge_core rdata, access_wdata, access_addr"),
    ("line control, core half", "u_line_ctl_core, {} groups"),
    ("register interface", "u_reg_if, {} groups"),
    ("line control, pixel half", "u_line_ctl_pix and renderer line numbers, {} groups"),
    ("renderer control and key output", "u_line_ctl_pix and renderer line numbers, {} groups"),
]


def count(value):
    return f"{value:,.0f}"


# probe log

PROBE_TOTALS = {"EDGES": 2, "LANE_OPEN": LANES, "LANE_BLANK": LANES, "LANE_WRITE": LANES,
                "BOX_READS": LANES * BOXES_PER_LANE, "FLATTENER": 2, "TABLE_LOAD": 1}


def read_probe(path):
    starts = []
    runs = []
    strobes = []
    totals = {}
    ended = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            try:
                values = [int(word) for word in words[1:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            key = words[0] if words and not ended else None
            if key == "START" and len(values) == 3 + LANES and values[2] in (0, 1):
                starts.append(values)
            elif key == "RUN" and len(values) == 2 and values[1] in (0, 1):
                runs.append(values)
            elif key == "STROBE" and len(values) == 3 + LANES * BOXES_PER_LANE:
                strobes.append(values)
            elif key in PROBE_TOTALS and len(values) == PROBE_TOTALS[key] and key not in totals:
                totals[key] = values
            elif key == "END" and not values:
                ended = True
            else:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
    if not ended:
        raise InputError(f"{path}: no END line, the log is cut short")
    missing = sorted(set(PROBE_TOTALS) - set(totals))
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} line")
    if not starts or not strobes or not runs:
        raise InputError(f"{path}: no lane starts, strobes or runs")

    periods = []
    for index, (edge, level) in enumerate(runs):
        if level != (index + 1) % 2:
            raise InputError(f"{path}: the runs do not alternate between start and end")
        if level == 0:
            periods.append((runs[index - 1][0], edge))
    if len(runs) % 2:
        raise InputError(f"{path}: the last run does not end")
    if sum(end - begin for begin, end in periods) != totals["FLATTENER"][1]:
        raise InputError(f"{path}: the runs add up to {sum(end - begin for begin, end in periods)} cycles, "
                         f"FLATTENER to {totals['FLATTENER'][1]}")
    return {"starts": starts, "runs": periods, "strobes": strobes, "totals": totals}


# timing facts

def read_timing(path):
    periods = {}
    clock_of = {}
    worst = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock":
                    periods[fields[1]] = float(fields[2])
                elif fields[0] == "sink":
                    clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
                elif fields[0] == "slack" and fields[1:3] == ["max", "setup"]:
                    instance = fields[5].rsplit("/", 1)[0]
                    worst[instance] = min(float(fields[4]), worst.get(instance, float("inf")))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
    if not periods or not clock_of or not worst:
        raise InputError(f"{path}: no clock, sink or setup slack lines")
    by_clock = {}
    for instance, slack in worst.items():
        clock = clock_of.get(instance)
        if clock:
            by_clock[clock] = min(slack, by_clock.get(clock, slack))
    return periods, by_clock


def read_registers(path, rows):
    registers = set()
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if line.startswith("GROUP sequential "):
                name = line.rstrip("\n").split(" ", 2)[2]
                if name not in rows:
                    raise InputError(f"{path}:{number}: {name} is not in the instance table")
                if not rows[name][0].startswith(power_units.MACRO_PREFIX):
                    registers.add(name)
    if not registers:
        raise InputError(f"{path}: no GROUP sequential lines")
    return registers


# model of the workload's boxes

def load_model(sources):
    folder = os.path.join(sources, "model")
    for name in ("trough_model.py", "make_cases.py"):
        if not os.path.isfile(os.path.join(folder, name)):
            raise InputError(f"{folder}/{name} is missing")
    sys.path.insert(0, folder)
    return importlib.import_module("trough_model"), importlib.import_module("make_cases")


def workload_chords(path, model, cases_module):
    cases = json.load(open(path))
    try:
        spec = cases["cases"][WORKLOAD]
        loads = [step[1] for step in spec["before"] if step[0] == "load"]
        if len(loads) != 1:
            raise InputError(f"{path}: the {WORKLOAD} case loads {len(loads)} box sets, not one")
        boxes = cases["sets"][loads[0]]
    except (KeyError, TypeError, IndexError) as error:
        raise InputError(f"{path}: no {WORKLOAD} case with its box set ({error})") from None
    try:
        words_by_box = cases_module.box_set(boxes)[:model.BOXES]
    except cases_module.CaseError as error:
        raise InputError(f"{path}: box set {loads[0]}: {error}") from None
    descriptor = []
    for words in words_by_box:
        descriptor += list(words) if words else [0] * model.WORDS_PER_BOX
    descriptor += [0] * (model.DESCRIPTOR_WORDS - len(descriptor))
    # the workload's runs flatten boxes 12 to 15 as well
    return model.Chords(descriptor, upper_boxes=True), loads[0]


# a forward cone through combinational cells, down to the pins that end it

def cone_ends(netlist, start):
    ends = set()
    seen = {start}
    stack = [start]
    while stack:
        instance = stack.pop()
        for _, sinks, ports in netlist.fanout(instance):
            ends.update(("port", port) for port in ports)
            for other, pin in sinks:
                if power_units.combinational(netlist.cell[other]) and pin not in power_units.CLOCK_PINS:
                    if other not in seen:
                        seen.add(other)
                        stack.append(other)
                else:
                    ends.add((other, pin))
    return ends


def estimate(options):
    for path in [options.instances, options.layout, options.groups, options.activity, options.report,
                 options.slack, options.probe, options.cases]:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    if not os.path.isdir(options.sources):
        raise InputError(f"{options.sources} is missing")

    probe = read_probe(options.probe)
    model, cases_module = load_model(options.sources)
    chords, box_set_name = workload_chords(options.cases, model, cases_module)

    rows = power_units.read_instances(options.instances)
    components, nets = power_units.read_def(options.layout)
    lefs = options.lef or power_units.kit_lefs({row[0] for row in rows.values()})
    netlist = power_units.Netlist(components, nets, power_units.read_directions(lefs))
    units, _, clocks = power_units.assign(rows, netlist)
    missing = [name for name in rows if name not in units]
    if missing:
        raise InputError(f"{len(missing)} instances are in no unit, first {missing[0]}")
    tree, gates, sinks, _ = clocks
    registers = read_registers(options.groups, rows)
    activity = power_units.read_activity(options.activity)
    workload = power_units.read_report(options.report)
    periods, worst_slack = read_timing(options.slack)
    total = sum(row[4] for row in rows.values()) * 1e3

    def mw(names, index=4):
        return sum(rows[name][index] for name in names) * 1e3

    def open_share(gate):
        return power_units.pin_rate(activity, gate, "GCLK") / activity[gates[gate][0]][0]

    group = collections.defaultdict(list)
    for name, unit in units.items():
        group[unit].append(name)
    below = collections.defaultdict(list)
    for name, (_, branch, _) in tree.items():
        if branch:
            below[branch].append(name)

    # workload and field
    seconds = workload["workload_ns"] * 1e-9
    work_core = activity["clk_core"][0] * seconds / 2
    work_pix = activity["clk_pix"][0] * seconds / 2
    field_pix = FIELD_LINES * LINE_PIX_CYCLES
    field_core = 1 / FIELD_RATE_HZ / (periods["clk_core"] * 1e-9)
    totals = probe["totals"]
    if [round(work_core), round(work_pix)] != totals["EDGES"]:
        raise InputError(f"the activity has {work_core:.0f} clk_core and {work_pix:.0f} clk_pix cycles, "
                         f"the probe {totals['EDGES'][0]} and {totals['EDGES'][1]}")
    print(f"total {total:.4f} mW; workload clk_core {work_core:.0f}, clk_pix {work_pix:.0f} cycles; "
          f"field {1e3 / FIELD_RATE_HZ:.2f} ms, clk_pix {field_pix}, clk_core {field_core:.0f} cycles")

    # lines of the workload and of the field
    runs = probe["runs"]
    work_read = [line for _, line, valid, *_ in probe["starts"] if valid]
    work_blank = [line for _, line, valid, *_ in probe["starts"] if not valid]
    blank_sets = [sorted(line for edge, line, valid, *_ in probe["starts"] if not valid and begin <= edge < end)
                  for begin, end in runs]
    field_blank = blank_sets[0]
    if not work_read or not work_blank:
        raise InputError(f"{options.probe}: the workload needs read lines and blank lines")
    if any(lines != field_blank for lines in blank_sets) or field_blank != list(range(1, len(field_blank) + 1)) \
            or len(work_blank) != sum(map(len, blank_sets)):
        raise InputError(f"{options.probe}: the blank lines are not lines 1 to N of each run: {blank_sets}")
    field_read = list(range(len(field_blank) + 1, FIELD_LINES + 1))
    active_read = list(range(len(field_blank) + 1, ACTIVE_LINES + 1))
    frame_lines = len(probe["strobes"]) // len(runs)
    print(f"workload: {len(runs)} runs, lines read {len(work_read)}, blank {len(work_blank)} "
          f"(lines {field_blank[0]} to {field_blank[-1]} of each {frame_lines}-line frame); "
          f"field: read {len(field_read)}, blank {len(field_blank)}")

    def crossings(box, line):
        return sum(1 for chord in chords.chords[box] if chord["valid"] and chord["first"] <= line <= chord["last"])

    def visible(box, line):
        spans = model.box_spans(chords.chords[box], line, chords.attributes[box] >> 1 & 1)
        return sum(1 for left, right in spans if left < right and right > 0 and left <= model.WIDTH - 1)

    def lane_boxes(lane):
        return range(BOXES_PER_LANE * lane, BOXES_PER_LANE * (lane + 1))

    ranges = []
    for box in range(model.BOXES):
        valid = [chord for chord in chords.chords[box] if chord["valid"]]
        if not valid:
            raise InputError(f"box {box} of set {box_set_name} has no valid chord")
        ranges.append((chords.attributes[box] & 1, min(c["first"] for c in valid), max(c["last"] for c in valid)))

    # lane cycles: a read line without crossings, blank lines and the writes of a run
    lane_gates = [LANE_GATE.format(lane) for lane in range(LANES)]
    work_open = [open_share(gate) * work_core for gate in lane_gates]
    if [round(value) for value in work_open] != totals["LANE_OPEN"]:
        raise InputError(f"the lanes' gates open {[round(v) for v in work_open]} cycles in the activity, "
                         f"{totals['LANE_OPEN']} in the probe")
    following = [start[3:] for start in probe["starts"][1:]] + [totals["LANE_OPEN"]]
    plain = set()
    for start, after in zip(probe["starts"], following):
        _, line, valid, *before = start
        for lane in range(LANES):
            if valid and not sum(crossings(box, line) for box in lane_boxes(lane)):
                plain.add(after[lane] - before[lane])
    if len(plain) != 1:
        raise InputError(f"read lines without crossings take {sorted(plain) or 'no'} cycles, not one figure")
    read_cycles = plain.pop()
    blank_cycles = [blank / len(work_blank) for blank in totals["LANE_BLANK"]]
    write_cycles = [write / len(runs) for write in totals["LANE_WRITE"]]
    print(f"lane cycles: {read_cycles} a read line without crossings, "
          f"{', '.join(f'{value:g}' for value in blank_cycles)} busy on a blank line, "
          f"{', '.join(f'{value:g}' for value in write_cycles)} of writes a run")
    reads = totals["BOX_READS"]
    if any(value != READS_PER_BOX * len(work_read) for value in reads):
        raise InputError(f"the lanes read {reads} addresses by box, not {READS_PER_BOX} a read line")

    def lane_crossings(lane, lines):
        return sum(crossings(box, line) for line in lines for box in lane_boxes(lane))

    # one run a field, with the workload's cycles for each crossing
    def field_cycles(lane, lines):
        return (read_cycles * len(lines) + slope[lane] * lane_crossings(lane, lines)
                + blank_cycles[lane] * len(field_blank) + write_cycles[lane])

    slope = []
    field_open = []
    active_open = []
    for lane in range(LANES):
        cross = lane_crossings(lane, work_read)
        excess = work_open[lane] - len(runs) * write_cycles[lane] - blank_cycles[lane] * len(work_blank) \
            - read_cycles * len(work_read)
        slope.append(excess / cross if cross else 0)
        field_open.append(field_cycles(lane, field_read))
        active_open.append(field_cycles(lane, active_read))
        print(f"lane {lane}: crossings on read lines {cross}, cycles above {read_cycles} a line {excess:.0f}, "
              f"{slope[lane]:.3f} a crossing; field {field_open[lane]:.0f} cycles, with only the "
              f"{ACTIVE_LINES} active lines {100 * (active_open[lane] / field_open[lane] - 1):.1f}%")

    flattener_work = open_share(FLATTENER_GATE) * work_core
    if round(flattener_work) != totals["FLATTENER"][0]:
        raise InputError(f"the flattener's gate opens {flattener_work:.0f} cycles in the activity, "
                         f"{totals['FLATTENER'][0]} in the probe")
    run_lengths = sorted({end - begin for begin, end in runs})
    if len(run_lengths) != 1:
        raise InputError(f"{options.probe}: the runs differ in length: {run_lengths}")
    run_cycles = run_lengths[0]
    run_share = totals["FLATTENER"][1] / work_core
    field_run = run_cycles / field_core
    print(f"flattener: gate open {flattener_work:.0f} ({100 * flattener_work / work_core:.2f}%), runs "
          f"{totals['FLATTENER'][1]} ({100 * run_share:.2f}%) of {run_cycles} each; field {100 * field_run:.3f}%; "
          f"workload against field, runs {run_share / field_run:.1f} and gate "
          f"{open_share(FLATTENER_GATE) / field_run:.1f}; field against frame clk_pix cycles "
          f"{field_pix} / {frame_lines * LINE_PIX_CYCLES} = {field_pix / (frame_lines * LINE_PIX_CYCLES):.1f}")

    strobes = probe["strobes"]
    table_work = open_share(TABLE_GATE) * work_pix
    if round(table_work) != totals["TABLE_LOAD"][0]:
        raise InputError(f"the table gate opens {table_work:.0f} cycles in the activity, "
                         f"{totals['TABLE_LOAD'][0]} in the probe")
    table_line = totals["TABLE_LOAD"][0] / len(strobes)
    field_table = FIELD_LINES * table_line
    header_gates = [gate for gate in gates if HEADER_GATE.search(gate)]
    header_work = [power_units.pin_rate(activity, gate, "GCLK") / activity["clk_pix"][0] * work_pix
                   for gate in header_gates]
    if len(header_gates) != model.BOXES or any(round(value) != len(strobes) for value in header_work):
        raise InputError(f"the {len(header_gates)} header gates do not open once a strobe ({len(strobes)})")

    span_gates = [gate for gate in gates if SPAN_GATE.search(gate)]
    span_writes = sum(power_units.pin_rate(activity, gate, "GCLK") for gate in span_gates) \
        / activity["clk_pix"][0] * work_pix
    model_writes = sum(visible(box, line) for line in work_read for box in range(model.BOXES))
    field_writes = sum(visible(box, line) for line in field_read for box in range(model.BOXES))
    if round(span_writes) != model_writes:
        raise InputError(f"the span gates open {span_writes:.0f} times in the activity, and the model keeps "
                         f"{model_writes} spans on the lines read")
    print(f"span table writes: activity {span_writes:.0f}, model {model_writes}; field {field_writes}")

    box_clocks = model.PAIRS + BOX_PIPELINE
    work_span_lines = [sum(1 for strobe in strobes if strobe[3 + box] > 0) for box in range(model.BOXES)]
    field_span_lines = [sum(1 for line in range(FIELD_LINES) if visible(box, line) > 0)
                        for box in range(model.BOXES)]
    need_work = [(lines * box_clocks + (len(strobes) - lines)) / work_pix for lines in work_span_lines]
    need_field = [(lines * box_clocks + (FIELD_LINES - lines)) / field_pix for lines in field_span_lines]
    print(f"box lines with spans: workload {sum(work_span_lines)} of {len(strobes) * model.BOXES} "
          f"{work_span_lines}, field {field_span_lines}")
    print(f"box unit clock needed ({box_clocks} clocks on a line with a span): workload mean "
          f"{100 * sum(need_work) / model.BOXES:.1f}%, field mean {100 * sum(need_field) / model.BOXES:.1f}%, "
          f"by box {', '.join(f'{100 * value:.2f}' for value in need_field)}%")
    print("box y-ranges: " + ", ".join(f"{box} {first} to {last}" for box, (_, first, last) in enumerate(ranges)))

    cycle_rows = []
    for lane in range(LANES):
        cycle_rows.append([f"lane {lane}", "clk_core", count(work_open[lane]),
                           f"{100 * work_open[lane] / work_core:.2f}", count(field_open[lane]),
                           f"{100 * field_open[lane] / field_core:.2f}"])
    cycle_rows.append(["flattener", "clk_core", count(flattener_work), f"{100 * flattener_work / work_core:.2f}",
                       count(run_cycles), f"{100 * field_run:.2f}"])
    cycle_rows.append(["span table load", "clk_pix", count(table_work), f"{100 * table_work / work_pix:.2f}",
                       count(field_table), f"{100 * field_table / field_pix:.2f}"])
    cycle_rows.append(["header gate, each box", "clk_pix", count(len(strobes)),
                       f"{100 * len(strobes) / work_pix:.3f}", count(FIELD_LINES),
                       f"{100 * FIELD_LINES / field_pix:.3f}"])
    cycle_rows.append([f"span gates, all {len(span_gates)}", "clk_pix", f"{count(span_writes)} writes",
                       f"{100 * span_writes / (len(span_gates) * work_pix):.4f}", f"{count(field_writes)} writes",
                       f"{100 * field_writes / (len(span_gates) * field_pix):.4f}"])
    cycle_rows.append(["box units, no gate", "clk_pix", count(work_pix), "100", count(field_pix), "100"])
    print()
    print("Clock cycles by gated unit")
    print()
    print(rst_table(["gated unit", "clock", "workload cycles open", "workload share %", "field cycles",
                     "field share %"], cycle_rows))

    gate_power = mw(lane_gates + [FLATTENER_GATE]) / 5
    results = {}

    # a. chord reads outside a box's y-range or of a disabled box
    print()
    print("a. chord reads only inside a box's y-range and for enabled boxes")
    enabled = sum(value for value, _, _ in ranges)
    a_work = a_field = 0
    a_share = []
    skipped_all = reads_all = 0
    def skipped(lane, lines):
        return sum(READS_PER_BOX for line in lines for box in lane_boxes(lane)
                   if not ranges[box][0] or not ranges[box][1] <= line <= ranges[box][2])

    for lane, gate in enumerate(lane_gates):
        skip_work, skip_field = skipped(lane, work_read), skipped(lane, field_read)
        lane_reads = READS_PER_BOX * BOXES_PER_LANE
        gated = mw(group[f"lane {lane}"]) + mw(group[f"lane {lane} chord banks"]) + mw(below[gate])
        full = gated / (work_open[lane] / work_core)
        saving_work = full * skip_work / work_core
        saving_field = full * skip_field / field_core
        a_work += saving_work
        a_field += saving_field
        a_share.append(skip_work / work_open[lane])
        skipped_all += skip_work
        reads_all += lane_reads * len(work_read)
        print(f"lane {lane}: gated power {gated:.4f} mW; reads skipped {skip_work} of {lane_reads * len(work_read)} "
              f"({100 * skip_work / (lane_reads * len(work_read)):.1f}%), field {skip_field} of "
              f"{lane_reads * len(field_read)} ({100 * skip_field / (lane_reads * len(field_read)):.1f}%); saving "
              f"{saving_work:.4f} mW, field {saving_field:.4f} mW")
    print(f"reads of each bank outside the y-range {skipped_all} of {reads_all} "
          f"({100 * skipped_all / reads_all:.1f}%), {READS_PER_BOX} a box and read line in every lane "
          f"({reads[0]} a box); enabled boxes {enabled} of {model.BOXES}")
    results["a"] = (a_work, a_field)

    # b. box units stopped on lines without a span
    print()
    print("b. box units stopped without a span and in the blanking")
    shares = power_units.leaf_shares(rows, tree, gates, sinks)
    box_units = [f"renderer box unit {box}" for box in range(model.BOXES)]
    box_flops = [name for unit in box_units for name in group[unit] if name in registers]
    box_other = [name for unit in box_units for name in group[unit] if name not in registers]
    flop_power = mw(box_flops)
    leaf_power = sum(shares[name] for name in box_flops) * 1e3

    def unit_part(box):
        flops = [name for name in group[box_units[box]] if name in registers]
        return mw(flops) + sum(shares[name] for name in flops) * 1e3

    b_work = sum(unit_part(box) * (1 - need_work[box]) for box in range(model.BOXES)) - model.BOXES * gate_power
    b_field = sum(unit_part(box) * (1 - need_field[box]) for box in range(model.BOXES)) - model.BOXES * gate_power
    blanking = (flop_power + leaf_power) * (LINE_PIX_CYCLES - model.PAIRS) / LINE_PIX_CYCLES
    print(f"box unit flops {len(box_flops)} ({len(box_flops) // model.BOXES} a unit) {flop_power:.4f} mW, "
          f"leaf share {leaf_power:.4f} mW, other cells {len(box_other)} {mw(box_other):.4f} mW; "
          f"clock gate {1e3 * gate_power:.2f} uW; horizontal blanking alone {blanking:.4f} mW")
    results["b"] = (b_work, b_field)

    # c. the trunk above the clock gates
    print()
    print("c. gates at the roots of their branches")
    children = collections.defaultdict(list)
    gate_parent = collections.defaultdict(list)
    for name, (_, _, parent) in tree.items():
        children[parent].append(name)
    for gate, (_, parent) in gates.items():
        gate_parent[parent].append(gate)

    def field_share(gate):
        if gate in lane_gates:
            return field_open[lane_gates.index(gate)] / field_core
        if gate == FLATTENER_GATE:
            return field_run
        if gate == TABLE_GATE:
            return field_table / field_pix
        raise InputError(f"no field share for the clock gate {gate}")

    above = []
    for name, (clock, branch, _) in tree.items():
        if branch is not None:
            continue
        free = 0
        reached = []
        stack = [name]
        while stack:
            node = stack.pop()
            free += len(sinks.get(node, []))
            reached += gate_parent.get(node, [])
            stack += children.get(node, [])
        if reached:
            above.append((name, clock, free, rows[name][4] * 1e3, max(map(open_share, reached)),
                          max(map(field_share, reached))))
    few = [cell for cell in above if cell[2] <= FEW_PINS]
    alone = [cell for cell in above if cell[2] == 0]
    core_above = [cell for cell in above if cell[1] == "clk_core"]
    c_work = sum(power * (1 - work) for _, _, _, power, work, _ in few)
    c_field = sum(power * (1 - field) for _, _, _, power, _, field in few)
    core_gates = [gate for gate, (clock, _) in gates.items() if clock == "clk_core"]
    core_below = [name for gate in core_gates for name in below[gate]]
    print(f"tree cells below the {len(core_gates)} clk_core gates {len(core_below)} ({mw(core_below):.3f} mW); "
          f"cells above the gates {len(above)}, {len(core_above)} of them on clk_core; "
          f"with at most {FEW_PINS} free-running pins {len(few)} ({sum(cell[3] for cell in few):.4f} mW), "
          f"driving gates alone {len(alone)} (saving {sum(p * (1 - w) for _, _, _, p, w, _ in alone):.4f} mW); "
          f"every clk_core cell above the gates {sum(p * (1 - w) for _, _, _, p, w, _ in core_above):.4f} mW "
          f"for {max(cell[2] for cell in core_above)} free-running pins at the root")
    results["c"] = (c_work, c_field)

    # d. registers that load on few edges
    print()
    print("d. gates on registers that load every edge")
    lane_mean = sum(work_open) / LANES / work_core
    groups = collections.defaultdict(list)
    for members in sinks.values():
        for instance, clock, branch in members:
            if branch is None and instance in registers:
                groups[re.sub(r"\[\d+\]", "[N]", instance.split("$")[0])].append((instance, clock))
    d_groups = []
    for register, members in groups.items():
        names = [name for name, _ in members]
        clock = members[0][1]
        if len(names) < MIN_GROUP or units[names[0]].startswith("renderer box unit") or ".g_stage.held" in register:
            continue
        toggles = [power_units.pin_rate(activity, name, "Q") / activity[clock][0] for name in names]
        if sum(toggles) / len(toggles) >= QUIET_TOGGLE:
            continue
        # line_cycles counts while the lanes run
        need = lane_mean if register.endswith("line_cycles[N]") else LOAD_SHARE
        internal = mw(names, 1)
        leaf = sum(shares[name] for name in names) * 1e3
        d_groups.append((register, units[names[0]], len(names), clock, internal, leaf, need,
                         (internal + leaf) * (1 - need)))
    d_groups.sort(key=lambda item: -item[7])
    for register, unit, flops, clock, internal, leaf, need, saving in d_groups:
        print(f"{register:50s} {flops:4d} {clock:9s} internal {internal:.4f} leaf {leaf:.4f} "
              f"load share {need:.3f} saving {saving:.4f}")
    d_work = sum(item[7] for item in d_groups) - len(d_groups) * gate_power
    print(f"{len(d_groups)} groups of {MIN_GROUP} or more, {sum(item[2] for item in d_groups)} flops; "
          f"at {2 * LOAD_SHARE:.0%} of the edges instead of {LOAD_SHARE:.0%} d falls by "
          f"{sum((i[4] + i[5]) * LOAD_SHARE for i in d_groups if i[6] == LOAD_SHARE):.3f} mW")
    d_rows = collections.OrderedDict()
    for unit, label in D_ROWS:
        d_rows.setdefault(label, [])
    for item in d_groups:
        label = dict(D_ROWS).get(item[1])
        if label is None:
            raise InputError(f"register group {item[0]} of unit {item[1]} has no row in the table")
        d_rows[label].append(item)
    print()
    print(rst_table(["register group", "flops", "internal mW", "saving mW"],
                    [[label.format(len(items)), sum(i[2] for i in items), f"{sum(i[4] for i in items):.3f}",
                      f"{sum(i[7] for i in items):.3f}"] for label, items in d_rows.items() if items]))
    results["d"] = (d_work, d_work)

    # e. setup repair buffers with ample slack, after a
    print()
    print("e. setup repair buffers on paths of ample slack")
    slack = power_units.read_slack(options.slack)
    driven = power_units.drive_units(netlist, units)
    lane_scale = {f"lane {lane}": (field_open[lane] / field_core) / (work_open[lane] / work_core)
                  for lane in range(LANES)}
    lane_share = {f"lane {lane}": a_share[lane] for lane in range(LANES)}
    flattener_scale = field_run / open_share(FLATTENER_GATE)
    repair = [name for name, unit in units.items() if unit == "setup repair buffers"]
    picked = 0
    untimed = collections.Counter()
    by_unit = collections.Counter()
    e_work = e_field = 0
    for name in repair:
        worst = power_units.cone_slack(netlist, units, name, slack)
        if worst is None:
            ends = {pin if instance != "port" else re.sub(r"\[\d+\]$", "", pin)
                    for instance, pin in cone_ends(netlist, name)}
            untimed[UNTIMED_ENDS.get(frozenset(ends), "other pins")] += 1
            continue
        if worst < AMPLE_SLACK_NS:
            continue
        picked += 1
        power = (rows[name][1] + rows[name][3]) * 1e3
        unit = driven[name]
        by_unit[unit] += power
        scale = lane_scale.get(unit, flattener_scale if unit == "flattener" else 1)
        keep = 1 - lane_share.get(unit, 0)
        e_work += power * keep
        e_field += power * scale * keep
    print(f"{picked} of {len(repair)} buffers reach only endpoints of {AMPLE_SLACK_NS} ns or more, internal and "
          f"leakage {sum(by_unit.values()):.4f} mW; {sum(untimed.values())} reach no setup endpoint: "
          + ", ".join(f"{number} {kind}" for kind, number in untimed.most_common()))
    print("worst setup slack at the registers by clock: "
          + ", ".join(f"{clock} {value:.2f} ns" for clock, value in sorted(worst_slack.items())))
    print("by driven unit: " + ", ".join(f"{unit} {value:.4f}" for unit, value in by_unit.most_common(8)))
    results["e"] = (e_work, e_field)

    # other findings
    core_free = [name for name, (clock, branch, _) in tree.items() if clock == "clk_core" and branch is None]
    core_pins = sum(len(sinks.get(name, [])) for name in core_free)
    spare_flops = [name for name in group["spare cells"] if name in registers]
    print()
    print(f"free-running clk_core tree {len(core_free)} cells, {mw(core_free):.4f} mW, for {core_pins} clock pins "
          f"and {len(core_gates)} gates; spare flops {len(spare_flops)} with their leaf share "
          f"{mw(spare_flops) + sum(shares[name] for name in spare_flops) * 1e3:.4f} mW")

    titles = {
        "a": "a. chord reads only inside a box's y-range and for enabled boxes",
        "b": "b. box units stopped without a span and in the blanking",
        "c": "c. gates at the roots of their branches",
        "d": "d. gates on registers that load every edge",
        "e": f"e. setup repair buffers on paths of {AMPLE_SLACK_NS:g} ns slack or more",
    }
    body = [[titles[key], f"{work:.3f}", f"{100 * work / total:.1f}", f"{field:.3f}", f"{100 * field / total:.1f}"]
            for key, (work, field) in results.items()]
    all_work = sum(value[0] for value in results.values())
    all_field = sum(value[1] for value in results.values())
    body.append([f"all {len(results)} together", f"{all_work:.3f}", f"{100 * all_work / total:.1f}",
                 f"{all_field:.3f}", f"{100 * all_field / total:.1f}"])
    print()
    print("Candidates for B0")
    print()
    print(rst_table(["candidate", "workload mW", "workload %", "field mW", "field %"], body))


# self-test

GOOD_PROBE = """RUN 100 1
START 101 1 0 0 0 0 0
STROBE 50 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
RUN 300 0
START 400 12 1 10 10 10 10
STROBE 1150 12 1 1 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
EDGES 1000 2000
LANE_OPEN 292 292 292 292
LANE_BLANK 9 9 9 9
LANE_WRITE 0 0 0 0
BOX_READS 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64
FLATTENER 200 200
TABLE_LOAD 36
END
"""


def self_test():
    cases = [
        ("a clean probe log", GOOD_PROBE, None, 0, ""),
        ("an unparsable probe line", GOOD_PROBE.replace("STROBE 1150 12 1 1", "STROBE 1150 12 1 one"), None, 1,
         "probe.log:6: cannot parse"),
        ("a probe log cut short", GOOD_PROBE.replace("END\n", ""), None, 1, "no END line"),
        ("runs that do not add up", GOOD_PROBE.replace("FLATTENER 200 200", "FLATTENER 200 199"), None, 1,
         "the runs add up to 200 cycles"),
        ("a missing instance table", GOOD_PROBE, "instances.tsv", 1, "instances.tsv is missing"),
    ]
    failed = 0
    for title, text, remove, status, message in cases:
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name in ("instances.tsv", "case.def", "clocks.log", "activity.tcl", "report.json", "sta.tsv",
                         "cases.json"):
                paths[name] = os.path.join(folder, name)
                open(paths[name], "w").close()
            probe = os.path.join(folder, "probe.log")
            with open(probe, "w") as out:
                out.write(text)
            if remove:
                os.remove(paths[remove])
            if status == 0:
                try:
                    found = read_probe(probe)
                    code, output = 0, (f"{len(found['starts'])} lane starts, {len(found['strobes'])} strobes, "
                                       f"runs {found['runs']}")
                except InputError as error:
                    code, output = 1, str(error)
            else:
                command = [sys.executable, os.path.abspath(__file__), "--def", paths["case.def"],
                           "--groups", paths["clocks.log"], "--activity", paths["activity.tcl"],
                           "--report", paths["report.json"], "--slack", paths["sta.tsv"], "--probe", probe,
                           "--cases", paths["cases.json"], "--sources", folder, paths["instances.tsv"]]
                done = subprocess.run(command, capture_output=True, text=True)
                code = done.returncode
                output = (done.stderr.strip() or done.stdout.strip() or "(no output)").splitlines()[0]
            output = output.replace(folder, "...")
        passed = code == status and message in output
        failed += not passed
        print(f"{'ok  ' if passed else 'FAIL'} {title}: exit {code}, {output}")
    print(f"self-test: {'PASS' if not failed else 'FAIL'}, {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Estimated savings of B0's power candidates, from the power "
                                                 "check's run, the probe's log and the model of the workload.")
    parser.add_argument("instances", nargs="?", help="instances.tsv of the power check")
    parser.add_argument("--def", dest="layout", help="final DEF of the same layout")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pin directions (default: the kit's)")
    parser.add_argument("--groups", help="clocks.log of the power check")
    parser.add_argument("--activity", help="activity.tcl that the power check read")
    parser.add_argument("--report", help="report.json of the same run")
    parser.add_argument("--slack", help="sta.tsv of the sign-off timing at the slow corner, functional mode")
    parser.add_argument("--probe", help="probe.log of scripts/power_probe.sh")
    parser.add_argument("--cases", help="cases.json of the bench's cases")
    parser.add_argument("--sources", help="source folder whose model/ holds trough_model.py and make_cases.py")
    parser.add_argument("--self-test", action="store_true", help="run on bad inputs and expect failures")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    needed = ["instances", "layout", "groups", "activity", "report", "slack", "probe", "cases", "sources"]
    absent = [name for name in needed if not getattr(options, name)]
    if absent:
        parser.error("missing " + ", ".join(absent))
    try:
        estimate(options)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"power_candidates: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
