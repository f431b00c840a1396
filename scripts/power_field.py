#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_candidates as candidates
import power_units
from power_candidates import (FIELD_LINES, FIELD_RATE_HZ, LANES, BOXES_PER_LANE, READS_PER_BOX, LANE_GATE,
                              FLATTENER_GATE, TABLE_GATE, HEADER_GATE, SPAN_GATE, count)
from power_units import InputError, rst_table

BOX_GATE = re.compile(r"^u_renderer\.g_lane\[(\d)\]\.g_box\[(\d)\]\.u_box_gate\.u_cell$")
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
CLOCK_PARTS = ["free-running", "clock gates", "below a clock gate"]


def lane_units(lane):
    return [f"lane {lane}", f"lane {lane} chord banks"]


# units whose cells without a clock pin follow the unit's gate
def following_gate():
    follow = {}
    for lane in range(LANES):
        for unit in lane_units(lane):
            follow[unit] = LANE_GATE.format(lane)
    follow["flattener"] = FLATTENER_GATE
    follow["renderer span tables"] = TABLE_GATE
    follow["renderer load logic"] = TABLE_GATE
    return follow


# lanes, one frame of the workload and the field lines beyond it

def read_mode(box_reads, every_line, in_range):
    if box_reads == in_range:
        return in_range != every_line
    if box_reads == every_line:
        return False
    raise InputError(f"the lanes read {box_reads} addresses by box, neither {every_line} (every box on every "
                     f"read line) nor {in_range} (only inside each box's line range)")


def lane_deltas(starts, lane_open):
    if any(starts[0][3:]):
        raise InputError(f"the lanes' gates opened {starts[0][3:]} cycles before the first line")
    following = [start[3:] for start in starts[1:]] + [lane_open]
    deltas = []
    for start, after in zip(starts, following):
        deltas.append([after[lane] - start[3 + lane] for lane in range(LANES)])
    return deltas


def lane_field(starts, lane_open, frame_lines, field_lines, reads_of, crossings_of):
    deltas = lane_deltas(starts, lane_open)
    lines = [start[1] for start in starts]
    frames = len(starts) // frame_lines
    if frames * frame_lines != len(starts) or lines != list(range(1, frame_lines + 1)) * frames:
        raise InputError(f"the lane starts are not frames of lines 1 to {frame_lines}: {lines}")
    frame = [[sum(deltas[index][lane] for index in range(number * frame_lines, (number + 1) * frame_lines))
              for lane in range(LANES)] for number in range(frames)]

    # a field line takes the cycles of the workload's lines with the same reads
    seen = collections.defaultdict(list)
    for (_, line, valid, *_), delta in zip(starts, deltas):
        if valid:
            for lane in range(LANES):
                seen[(lane, reads_of(lane, line), crossings_of(lane, line))].append(delta[lane])
    result = []
    for lane in range(LANES):
        extra = 0
        kinds = collections.Counter()
        for line in range(frame_lines + 1, field_lines + 1):
            key = (lane, reads_of(lane, line), crossings_of(lane, line))
            if key not in seen:
                raise InputError(f"lane {lane}: field line {line} reads boxes {list(key[1])} with {key[2]} "
                                 f"crossings, and no workload line does")
            extra += sum(seen[key]) / len(seen[key])
            kinds[key] += 1
        lines = [(len(key[1]), key[2], number, sum(seen[key]) / len(seen[key]))
                 for key, number in kinds.most_common()]
        mean_frame = sum(cycles[lane] for cycles in frame) / frames
        result.append({"frames": [cycles[lane] for cycles in frame], "field": mean_frame + extra, "lines": lines})
    return result


# box units, a whole number of cycles on each line whose box has a span

def box_field(open_cycles, work_lines, field_lines):
    figures = {}
    for box, cycles in enumerate(open_cycles):
        lane = box // BOXES_PER_LANE
        if work_lines[box] == 0:
            if round(cycles):
                raise InputError(f"box {box}: its gate opens {cycles:.1f} cycles on no line with a span")
            continue
        each = cycles / work_lines[box]
        if abs(each - round(each)) > 0.01:
            raise InputError(f"box {box}: its gate opens {cycles:.1f} cycles on {work_lines[box]} lines with a "
                             f"span, not a whole number a line")
        if figures.setdefault(lane, round(each)) != round(each):
            raise InputError(f"box {box}: its gate opens {round(each)} cycles a line, the lane's other boxes "
                             f"{figures[lane]}")
    return [figures.get(box // BOXES_PER_LANE, 0) * field_lines[box] for box in range(len(open_cycles))]


# the design's run

def check_inputs(options):
    for path in [options.instances, options.layout, options.activity, options.report, options.slack,
                 options.probe, options.cases]:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    if not os.path.isdir(options.sources):
        raise InputError(f"{options.sources} is missing")


def estimate(options):
    check_inputs(options)
    probe = candidates.read_probe(options.probe)
    model, cases_module = candidates.load_model(options.sources)
    chords, _ = candidates.workload_chords(options.cases, model, cases_module)

    rows = power_units.read_instances(options.instances)
    components, nets = power_units.read_def(options.layout)
    lefs = options.lef or power_units.kit_lefs({row[0] for row in rows.values()})
    netlist = power_units.Netlist(components, nets, power_units.read_directions(lefs))
    units, _, clocks = power_units.assign(rows, netlist)
    missing = [name for name in rows if name not in units]
    if missing:
        raise InputError(f"{len(missing)} instances are in no unit, first {missing[0]}")
    tree, gates, sinks, _ = clocks
    activity = power_units.read_activity(options.activity)
    workload = power_units.read_report(options.report)
    figures = json.load(open(options.report))["checks"]["power"]["figures"]
    periods, _ = candidates.read_timing(options.slack)
    total = sum(row[4] for row in rows.values()) * 1e3
    if abs(total - workload["power_mw"]) > 5e-4 * total:
        raise InputError(f"the report gives {workload['power_mw']:.4f} mW, the instance table {total:.4f} mW")

    seconds = workload["workload_ns"] * 1e-9
    work_cycles = {clock: activity[clock][0] * seconds / 2 for clock in power_units.CLOCK_PORTS}
    field_cycles = {clock: 1 / FIELD_RATE_HZ / (periods[clock] * 1e-9) for clock in power_units.CLOCK_PORTS}
    totals = probe["totals"]
    if [round(work_cycles["clk_core"]), round(work_cycles["clk_pix"])] != totals["EDGES"]:
        raise InputError(f"the activity has {work_cycles['clk_core']:.0f} clk_core and {work_cycles['clk_pix']:.0f} "
                         f"clk_pix cycles, the probe {totals['EDGES'][0]} and {totals['EDGES'][1]}")

    def opened(gate):
        return power_units.pin_rate(activity, gate, "GCLK") / 2 * seconds

    starts, strobes, runs = probe["starts"], probe["strobes"], probe["runs"]
    if len(starts) != len(strobes) or any(start[1] != strobe[1] + 1 for start, strobe in zip(starts, strobes)):
        raise InputError(f"{options.probe}: each strobe does not request the line after it")
    frame_lines = len(starts) // len(runs)
    blank = [line for _, line, valid, *_ in starts[:frame_lines] if not valid]
    field_read = [line for line in range(1, FIELD_LINES + 1) if line not in blank]
    print(f"{options.instances}: {total:.4f} mW; workload {len(runs)} runs of {frame_lines} lines, clk_core "
          f"{work_cycles['clk_core']:.0f}, clk_pix {work_cycles['clk_pix']:.0f} cycles; field lines 1 to "
          f"{FIELD_LINES} requested, {len(blank)} blank, clk_core {field_cycles['clk_core']:.0f}, clk_pix "
          f"{field_cycles['clk_pix']:.0f}, clk_ctl {field_cycles['clk_ctl']:.0f} cycles")

    def visible(box, line):
        spans = model.box_spans(chords.chords[box], line, chords.attributes[box] >> 1 & 1)
        return sum(1 for left, right in spans if left < right and right > 0 and left <= model.WIDTH - 1)

    def crossings(box, line):
        return sum(1 for chord in chords.chords[box] if chord["valid"] and chord["first"] <= line <= chord["last"])

    ranges = []
    for box in range(model.BOXES):
        valid = [chord for chord in chords.chords[box] if chord["valid"]]
        ranges.append((min(c["first"] for c in valid), max(c["last"] for c in valid)) if valid else None)

    def in_range(box, line):
        return ranges[box] is not None and ranges[box][0] <= line <= ranges[box][1]

    # lanes
    work_read = [line for _, line, valid, *_ in starts if valid]
    every_line = [READS_PER_BOX * len(work_read)] * model.BOXES
    inside = [READS_PER_BOX * sum(1 for line in work_read if in_range(box, line)) for box in range(model.BOXES)]
    skipping = read_mode(totals["BOX_READS"], every_line, inside)

    def reads_of(lane, line):
        boxes = range(BOXES_PER_LANE * lane, BOXES_PER_LANE * (lane + 1))
        return tuple(box for box in boxes if in_range(box, line) or not skipping)

    def crossings_of(lane, line):
        return sum(crossings(box, line) for box in reads_of(lane, line))

    lane_gates = [LANE_GATE.format(lane) for lane in range(LANES)]
    lane_work = [opened(gate) for gate in lane_gates]
    if [round(value) for value in lane_work] != totals["LANE_OPEN"]:
        raise InputError(f"the lanes' gates open {[round(v) for v in lane_work]} cycles in the activity, "
                         f"{totals['LANE_OPEN']} in the probe")
    lanes = lane_field(starts, totals["LANE_OPEN"], frame_lines, FIELD_LINES, reads_of, crossings_of)
    print(f"chord reads: {'only inside each box line range' if skipping else 'every box on every read line'}, "
          f"{', '.join(map(str, totals['BOX_READS']))} by box in the workload")
    for lane, facts in enumerate(lanes):
        field_reads = sum(len(reads_of(lane, line)) for line in field_read) * READS_PER_BOX
        possible = BOXES_PER_LANE * READS_PER_BOX * len(field_read)
        kinds = "; ".join(f"{lines} lines reading {boxes} boxes with {cross} crossings at {cycles:g}"
                          for boxes, cross, lines, cycles in facts["lines"])
        print(f"lane {lane}: frames {', '.join(map(str, facts['frames']))} cycles; field {facts['field']:.0f} "
              f"cycles, reads skipped {100 * (1 - field_reads / possible):.1f}%; beyond the frame {kinds}")

    # flattener, one run a field
    run_lengths = sorted({end - begin for begin, end in runs})
    if len(run_lengths) != 1:
        raise InputError(f"{options.probe}: the runs differ in length: {run_lengths}")
    flattener_work = opened(FLATTENER_GATE)
    if round(flattener_work) != totals["FLATTENER"][0]:
        raise InputError(f"the flattener's gate opens {flattener_work:.0f} cycles in the activity, "
                         f"{totals['FLATTENER'][0]} in the probe")
    table_work = opened(TABLE_GATE)
    if round(table_work) != totals["TABLE_LOAD"][0]:
        raise InputError(f"the table gate opens {table_work:.0f} cycles in the activity, "
                         f"{totals['TABLE_LOAD'][0]} in the probe")

    # each strobe shows the spans of the line that the strobe before it requested
    shown = [None] + [(line, valid) for _, line, valid, *_ in starts[:-1]]
    for strobe, before in zip(strobes, shown):
        for box in range(model.BOXES):
            expected = before is not None and before[1] == 1 and visible(box, before[0]) > 0
            if (strobe[3 + box] > 0) != expected:
                raise InputError(f"{options.probe}: box {box} has {strobe[3 + box]} spans at the strobe of line "
                                 f"{strobe[1]}, and the model {'some' if expected else 'none'}")
    work_span_lines = [sum(1 for strobe in strobes if strobe[3 + box] > 0) for box in range(model.BOXES)]
    field_span_lines = [sum(1 for line in field_read if visible(box, line) > 0) for box in range(model.BOXES)]
    span_gates = [gate for gate in gates if SPAN_GATE.search(gate)]
    span_work = sum(opened(gate) for gate in span_gates)
    span_model = sum(visible(box, line) for line in work_read for box in range(model.BOXES))
    span_field = sum(visible(box, line) for line in field_read for box in range(model.BOXES))
    if round(span_work) != span_model:
        raise InputError(f"the span gates open {span_work:.0f} times in the activity, and the model keeps "
                         f"{span_model} spans on the lines read")

    box_gates = sorted((gate for gate in gates if BOX_GATE.match(gate)),
                       key=lambda gate: [int(number) for number in BOX_GATE.match(gate).groups()])
    if box_gates and len(box_gates) != model.BOXES:
        raise InputError(f"{len(box_gates)} box unit gates, not {model.BOXES}")
    box_work = [opened(gate) for gate in box_gates]
    box_open = box_field(box_work, work_span_lines, field_span_lines) if box_gates else []

    # field cycles of every gate
    rule = {}
    for gate, (clock, _) in gates.items():
        work = opened(gate)
        if gate in lane_gates:
            field, kind = lanes[lane_gates.index(gate)]["field"], "lane"
        elif gate == FLATTENER_GATE:
            field, kind = run_lengths[0], "one run a field"
        elif gate in box_gates:
            field, kind = box_open[box_gates.index(gate)], "lines with a span"
        elif SPAN_GATE.search(gate):
            field, kind = span_field / span_model * work if span_model else 0, "span writes of the model"
        elif round(work) and abs(work / len(starts) - round(work / len(starts))) < 1e-3:
            field, kind = round(work / len(starts)) * FIELD_LINES, f"{round(work / len(starts))} a line"
        else:
            field, kind = None, "kept at the workload share"
        work_share = work / work_cycles[clock]
        field_share = work_share if field is None else field / field_cycles[clock]
        rule[gate] = (clock, kind, work, field, work_share, field_share)

    # every instance takes the scale of its gate, or of its unit's gate, or keeps its workload power
    def scale_of(gate):
        _, _, _, _, work_share, field_share = rule[gate]
        return field_share / work_share if work_share else 1.0

    scale = {}
    sink_branch = collections.defaultdict(set)
    for members in sinks.values():
        for instance, _, branch in members:
            sink_branch[instance].add(branch)
    for instance, branches in sink_branch.items():
        values = {1.0 if branch is None else scale_of(branch) for branch in branches}
        scale[instance] = values.pop() if len(values) == 1 else 1.0
    for name, (_, branch, _) in tree.items():
        scale[name] = 1.0 if branch is None else scale_of(branch)
    for gate, (_, parent) in gates.items():
        if parent in gates:
            scale[gate] = scale_of(parent)
        elif parent in tree and tree[parent][1] is not None:
            scale[gate] = scale_of(tree[parent][1])
        else:
            scale[gate] = 1.0
    follow = following_gate()
    driven = power_units.drive_units(netlist, units)
    for name, unit in units.items():
        if name in scale:
            continue
        target = driven.get(name, unit)
        scale[name] = scale_of(follow[target]) if follow.get(target) in rule else 1.0
    mixed = [name for name, branches in sink_branch.items() if len({b is None or scale_of(b) for b in branches}) > 1]

    def field_power(name):
        _, internal, switching, leakage, _, _ = rows[name]
        return (internal + switching) * scale[name] + leakage

    field_total = sum(field_power(name) for name in rows) * 1e3

    # tables
    kinds = collections.OrderedDict()
    for gate in sorted(gates, key=lambda gate: (rule[gate][1] == "kept at the workload share", gate)):
        kind = re.sub(r"\[\d+\]", "[N]", gate.rsplit(".u_cell", 1)[0])
        kinds.setdefault(kind, []).append(gate)
    cycle_rows = []
    for kind, members in kinds.items():
        clock = rule[members[0]][0]
        work = sum(rule[gate][2] for gate in members) / len(members)
        fields = [rule[gate][3] for gate in members]
        work_share = sum(rule[gate][4] for gate in members) / len(members)
        field_share = sum(rule[gate][5] for gate in members) / len(members)
        below = [name for name, (_, branch, _) in tree.items() if branch in members]
        domain = [name for name, branches in sink_branch.items() if branches & set(members)]
        power = sum(rows[name][4] for name in below + domain + members) * 1e3
        cycle_rows.append([kind, clock, len(members), rule[members[0]][1], count(work), f"{100 * work_share:.3f}",
                           "-" if None in fields else count(sum(fields) / len(fields)), f"{100 * field_share:.3f}",
                           f"{power:.4f}"])
    print()
    print("Clock gates by kind: mean cycles open in the workload and at field duty, and the power of the gates, "
          "the tree below them and their clock pins in the workload")
    print()
    print(rst_table(["gate", "clock", "gates", "field rule", "workload cycles", "workload %", "field cycles",
                     "field %", "workload mW"], cycle_rows))
    print(f"box lines with a span: workload {sum(work_span_lines)} of {len(strobes) * model.BOXES}, field "
          f"{sum(field_span_lines)} of {len(field_read) * model.BOXES}; span writes: workload {span_model}, field "
          f"{span_field}")
    if box_gates:
        shares = [rule[gate][4] for gate in box_gates], [rule[gate][5] for gate in box_gates]
        print(f"box unit gates: workload mean {100 * sum(shares[0]) / model.BOXES:.2f}%, field mean "
              f"{100 * sum(shares[1]) / model.BOXES:.2f}%, by box "
              f"{', '.join(f'{100 * value:.2f}' for value in shares[1])}%")
    else:
        print("box units: no gate, their clock runs on every field cycle as in the workload")
    if mixed:
        print(f"clock pins under gates of different scales, kept at the workload power: {len(mixed)}, "
              f"first {mixed[0]}")

    group = collections.defaultdict(list)
    for name, unit in units.items():
        group[unit].append(name)
    unit_rows = []
    summary_units = collections.OrderedDict()
    for unit in power_units.unit_order():
        names = group.get(unit, [])
        if not names:
            continue
        work = sum(rows[name][4] for name in names) * 1e3
        field = sum(field_power(name) for name in names) * 1e3
        summary_units[unit] = (work, field)
        unit_rows.append([unit, f"{work:.4f}", f"{field:.4f}", f"{field - work:+.4f}"])
    unit_rows.append(["total", f"{total:.4f}", f"{field_total:.4f}", f"{field_total - total:+.4f}"])
    print()
    print("Power by unit in the workload and estimated at field duty")
    print()
    print(rst_table(["unit", "workload mW", "field mW", "change mW"], unit_rows))

    branches = collections.defaultdict(list)
    for name, (clock, branch, _) in tree.items():
        branches[f"{clock}, {'below a clock gate' if branch else 'free-running'}"].append(name)
    for name, (clock, _) in gates.items():
        branches[f"{clock}, clock gates"].append(name)
    summary_tree = collections.OrderedDict()
    for clock in power_units.CLOCK_PORTS:
        for part in CLOCK_PARTS:
            names = branches.get(f"{clock}, {part}", [])
            summary_tree[f"{clock}, {part}"] = (len(names), sum(rows[name][4] for name in names) * 1e3,
                                                sum(field_power(name) for name in names) * 1e3)
    print()
    print(f"field estimate {field_total:.4f} mW against {total:.4f} mW in the workload "
          f"({100 * (field_total / total - 1):+.1f}%)")

    if options.summary:
        summary = {
            "instances": options.instances,
            "units": summary_units,
            "clock network": summary_tree,
            "gates": {kind: len(members) for kind, members in kinds.items()},
            "report": {key: figures[key]["value"] for key in REPORT_FIGURES},
            "field_mw": field_total,
            "lane_field_cycles": [facts["field"] for facts in lanes],
            "field_cycles": field_cycles,
        }
        with open(options.summary, "w") as out:
            json.dump(summary, out, indent=1)


# before and after

def read_summary(path):
    try:
        summary = json.load(open(path))
        for key in ("units", "clock network", "gates", "report", "field_mw"):
            summary[key]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: not a summary of this script ({error})") from None
    return summary


def compare(before_path, after_path):
    before, after = read_summary(before_path), read_summary(after_path)
    if list(before["units"]) != list(after["units"]) or list(before["clock network"]) != list(after["clock network"]):
        raise InputError(f"{before_path} and {after_path} have different units or clock groups")
    body = []
    for unit in before["units"]:
        (old, old_field), (new, new_field) = before["units"][unit], after["units"][unit]
        body.append([unit, f"{old:.4f}", f"{new:.4f}", f"{new - old:+.4f}", f"{old_field:.4f}", f"{new_field:.4f}",
                     f"{new_field - old_field:+.4f}"])
    old, new = before["report"]["power_mw"], after["report"]["power_mw"]
    body.append(["total", f"{old:.4f}", f"{new:.4f}", f"{new - old:+.4f}", f"{before['field_mw']:.4f}",
                 f"{after['field_mw']:.4f}", f"{after['field_mw'] - before['field_mw']:+.4f}"])
    print("Power by unit, before and after (workload, and estimated at field duty)")
    print()
    print(rst_table(["unit", "before mW", "after mW", "change mW", "field before mW", "field after mW",
                     "field change mW"], body))

    body = []
    for part in before["clock network"]:
        (old_count, old, old_field), (new_count, new, new_field) = before["clock network"][part], \
            after["clock network"][part]
        body.append([part, old_count, new_count, f"{old:.4f}", f"{new:.4f}", f"{new - old:+.4f}", f"{old_field:.4f}",
                     f"{new_field:.4f}"])
    print()
    print("Clock network by clock, before and after (clock gates are also counted in their units)")
    print()
    print(rst_table(["cells", "before", "after", "before mW", "after mW", "change mW", "field before mW",
                     "field after mW"], body))

    body = [[key, f"{before['report'][key]:.4f}", f"{after['report'][key]:.4f}",
             f"{after['report'][key] - before['report'][key]:+.4f}"] for key in REPORT_FIGURES]
    print()
    print("Figures of the power check, before and after")
    print()
    print(rst_table(["figure", "before mW", "after mW", "change mW"], body))
    print(f"clock gates: before {sum(before['gates'].values())}, after {sum(after['gates'].values())}")


# self-test

def self_test_cases():
    starts = [[10, 1, 0, 0, 0, 0, 0], [20, 2, 1, 10, 10, 10, 10], [30, 3, 1, 20, 20, 20, 20],
              [40, 1, 0, 30, 30, 30, 30], [50, 2, 1, 40, 40, 40, 40], [60, 3, 1, 50, 50, 50, 50]]
    lane_open = [60, 60, 60, 60]

    def reads_of(lane, line):
        return (0,) if line % 2 == 0 else ()

    def clean():
        lanes = lane_field(starts, lane_open, 3, 5, reads_of, lambda lane, line: 0)
        boxes = box_field([960, 1920], [1, 2], [3, 4])
        mode = read_mode([128, 64], [128, 128], [128, 64])
        return f"lane field cycles {lanes[0]['field']:g}, box field cycles {boxes}, skipping {mode}"

    return [
        ("a clean case", clean, None),
        ("a field line that no workload line matches",
         lambda: lane_field(starts, lane_open, 3, 5, lambda lane, line: (0, 1) if line == 5 else reads_of(lane, line),
                            lambda lane, line: 0), "field line 5 reads boxes [0, 1]"),
        ("lane starts that are not whole frames",
         lambda: lane_field(starts[:5], lane_open, 3, 5, reads_of, lambda lane, line: 0), "not frames of lines"),
        ("lane cycles before the first line",
         lambda: lane_field([[10, 1, 0, 5, 0, 0, 0]] + starts[1:], lane_open, 3, 5, reads_of,
                            lambda lane, line: 0), "before the first line"),
        ("box gate cycles that are no whole number a line",
         lambda: box_field([960, 1921], [1, 2], [3, 4]), "not a whole number a line"),
        ("box reads of neither kind", lambda: read_mode([128, 63], [128, 128], [128, 64]), "neither"),
    ]


def self_test():
    failed = 0
    cases = self_test_cases()
    for title, action, message in cases:
        try:
            code, output = 0, action()
        except InputError as error:
            code, output = 1, str(error)
        passed = (code == 0) if message is None else (code == 1 and message in output)
        failed += not passed
        print(f"{'ok  ' if passed else 'FAIL'} {title}: exit {code}, {output}")

    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "probe.log")
        open(probe, "w").close()
        summary = os.path.join(folder, "summary.json")
        with open(summary, "w") as out:
            json.dump({"units": {}, "clock network": {}, "gates": {}, "report": {}}, out)
        runs = [
            ("a missing instance table", ["--def", probe, "--activity", probe, "--report", probe, "--slack", probe,
                                          "--probe", probe, "--cases", probe, "--sources", folder,
                                          os.path.join(folder, "instances.tsv")], "instances.tsv is missing"),
            ("a summary without its field estimate", ["--compare", summary, summary], "not a summary"),
        ]
        for title, arguments, message in runs:
            done = subprocess.run([sys.executable, os.path.abspath(__file__)] + arguments, capture_output=True,
                                  text=True)
            output = (done.stderr.strip() or done.stdout.strip() or "(no output)").splitlines()[0]
            output = output.replace(folder, "...")
            passed = done.returncode == 1 and message in output
            failed += not passed
            print(f"{'ok  ' if passed else 'FAIL'} {title}: exit {done.returncode}, {output}")
    number = len(cases) + len(runs)
    print(f"self-test: {'PASS' if not failed else 'FAIL'}, {number - failed} of {number} cases as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Power by unit in the workload and estimated at the duty of a "
                                                 "1080p60 field, from the power check's run and the probe's log.")
    parser.add_argument("instances", nargs="?", help="instances.tsv of the power check")
    parser.add_argument("--def", dest="layout", help="final DEF of the same layout")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pin directions (default: the kit's)")
    parser.add_argument("--activity", help="activity.tcl that the power check read")
    parser.add_argument("--report", help="report.json of the same run")
    parser.add_argument("--slack", help="sta.tsv of the sign-off timing, for the clock periods")
    parser.add_argument("--probe", help="probe.log of scripts/power_probe.sh on the same sources")
    parser.add_argument("--cases", help="cases.json of the bench's cases")
    parser.add_argument("--sources", help="source folder whose model/ holds trough_model.py and make_cases.py")
    parser.add_argument("--summary", help="write the unit, clock network and field figures to this JSON file")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"), help="tables of two summaries")
    parser.add_argument("--self-test", action="store_true", help="run on bad inputs and expect failures")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    try:
        if options.compare:
            compare(*options.compare)
            return 0
        needed = ["instances", "layout", "activity", "report", "slack", "probe", "cases", "sources"]
        absent = [name for name in needed if not getattr(options, name)]
        if absent:
            parser.error("missing " + ", ".join(absent))
        estimate(options)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"power_field: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
