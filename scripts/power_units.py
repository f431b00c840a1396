#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tempfile

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["clk_core", "clk_pix", "clk_ctl"]
MACRO_PREFIX = "RM_IHPSG13_"
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap)_\d+$|^sg13g2_antennanp$")
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")
GATE_CELL = "sg13g2_slgcp_1"
CONTROL_PINS = {"SCD", "SCE", "RESET_B"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
REPAIR_KINDS = [
    ("setup repair buffers", re.compile(r"^rebuffer\d+$")),
    ("slew, load and fanout repair buffers", re.compile(r"^(fanout|load_slew|max_cap)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
]
UNNAMED_LOGIC = re.compile(r"^_\d+_$|^remap\d+$")
PORT_UNITS = [
    (re.compile(r"^(vid_\w+|vid_line)(\[\d+\])?$"), "line control, pixel half"),
    (re.compile(r"^key_\w+(\[\d+\])?$"), "renderer control and key output"),
    (re.compile(r"^reg_\w+(\[\d+\])?$"), "register interface"),
]
TOP_LEVEL = {"u_run_done_src", "u_overrun_src", "u_sorter_overflow_src", "u_late_line_src",
             "u_options_sync", "u_core_reset", "u_pix_reset", "u_ctl_reset"}


class InputError(Exception):
    pass


def unit_order():
    order = []
    for lane in range(4):
        order += [f"lane {lane}", f"lane {lane} chord banks"]
    order += ["span buffers", "span buffer read registers", "flattener", "descriptor SRAM"]
    order += [f"renderer box unit {box}" for box in range(16)]
    order += ["renderer span tables", "renderer load logic", "renderer key fold",
              "renderer control and key output", "line control, core half", "line control, pixel half",
              "register interface", "register bridge, core side", "top-level events, option sync and resets"]
    order += [f"clock tree, {clock}" for clock in CLOCK_PORTS]
    order += [kind for kind, _ in REPAIR_KINDS]
    order += ["spare cells", "fill, antenna and tie cells"]
    return order


FUNCTIONAL = set(unit_order()[:unit_order().index("clock tree, clk_core")])


# instance table

def read_instances(path):
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    raise InputError(f"{path}:1: header is not {' '.join(HEADER)}")
                continue
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                parts = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            if not all(math.isfinite(value) for value in parts):
                raise InputError(f"{path}:{number}: value that is not finite")
            internal, switching, leakage, total = parts
            # the power check sums in single precision
            if abs(internal + switching + leakage - total) > 1e-6 * (abs(internal) + abs(switching) + abs(leakage)):
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total, number)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# layout and cell views

def kit_lefs(cells):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", cell + ".lef") for cell in sorted(cells)
             if cell.startswith(MACRO_PREFIX)]
    return lefs


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        if not os.path.isfile(lef):
            raise InputError(f"missing LEF {lef} (is PDK_ROOT set?)")
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = directions.setdefault(name, {})
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                found = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                pins[pin] = found.group(1).lower() if found else "inout"
    return directions


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    collecting = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2 and words[-1] == ";":
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                collecting = False
                continue
            if section == "COMPONENTS":
                if words[0] == "+":
                    continue
                if words[0] != "-" or len(words) < 3:
                    raise InputError(f"{path}:{number}: cannot parse component line")
                components[words[1].replace("\\", "")] = (words[2], number)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    if net in nets:
                        raise InputError(f"{path}:{number}: net {net} listed twice")
                    nets[net] = []
                    words = words[2:]
                    collecting = True
                if not collecting:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        collecting = False
                        break
                    if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        raise InputError(f"{path}:{number}: cannot parse the connections of net {net}")
                    nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


class Netlist:
    def __init__(self, components, nets, directions):
        self.cell = {name: cell for name, (cell, _) in components.items()}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.ports_in = {}
        self.ports_out = collections.defaultdict(list)
        for net, pins in nets.items():
            port_pins = []
            for instance, pin in pins:
                if instance == "PIN":
                    port_pins.append(pin)
                    continue
                cell = self.cell.get(instance)
                if cell is None:
                    raise InputError(f"net {net} connects {instance}, which is no component")
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise InputError(f"no direction for pin {pin} of {cell} ({instance})")
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append((pin, net))
                else:
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
            for port in port_pins:
                if net in self.driver:
                    self.ports_out[net].append(port)
                else:
                    self.ports_in[net] = port

    def fanout(self, instance):
        for _, net in self.outputs[instance]:
            yield net, self.sinks.get(net, []), self.ports_out.get(net, [])


# units by name

def unit_by_name(name, cell):
    if name.startswith("spare_"):
        return "spare cells"
    if PHYSICAL_CELL.match(cell) or TIE_CELL.match(cell):
        return "fill, antenna and tie cells"
    found = re.match(r"^g_lane\[(\d)\]\.(.*)$", name)
    if found:
        lane, rest = found.groups()
        if rest.startswith("u_lane.g_bank[") and cell.startswith(MACRO_PREFIX):
            return f"lane {lane} chord banks"
        if rest.startswith("u_span_buffer.u_macro") and cell.startswith(MACRO_PREFIX):
            return "span buffers"
        if rest.startswith("u_span_buffer."):
            return "span buffer read registers"
        if rest.startswith("u_lane."):
            return f"lane {lane}"
        return None
    if name.startswith("u_flattener."):
        return "descriptor SRAM" if cell.startswith(MACRO_PREFIX) else "flattener"
    found = re.match(r"^u_renderer\.g_lane\[(\d)\]\.(.*)$", name)
    if found:
        lane, rest = found.groups()
        box = re.match(r"^g_box\[(\d)\]\.(u_box|u_box_gate|u_table)\.", rest)
        if box:
            if box.group(2) != "u_table":
                return f"renderer box unit {4 * int(lane) + int(box.group(1))}"
            return "renderer span tables"
        if rest.startswith("u_load."):
            return "renderer load logic"
        return None
    if name.startswith("u_renderer.u_table_gate."):
        return "renderer load logic"
    if re.match(r"^u_renderer\.u_key_[ab]_(even|odd)\.", name):
        return "renderer key fold"
    if name.startswith("u_renderer."):
        return "renderer control and key output"
    if name.startswith("u_line_ctl_core."):
        return "line control, core half"
    if name.startswith("u_line_ctl_pix."):
        return "line control, pixel half"
    if name.startswith("u_reg_if."):
        return "register interface"
    if name.startswith("u_reg_bridge_core."):
        return "register bridge, core side"
    if name.split(".")[0] in TOP_LEVEL:
        return "top-level events, option sync and resets"
    for kind, pattern in REPAIR_KINDS:
        if pattern.match(name):
            return kind
    return None


def evidence(netlist, units, instance, pin):
    unit = units.get(instance)
    if unit == "spare cells":
        cluster = re.match(r"^spare_(reg_if|bridge|lane(\d))_", instance)
        if not cluster:
            return None
        if cluster.group(2):
            return f"lane {cluster.group(2)}"
        return "register interface" if cluster.group(1) == "reg_if" else "register bridge, core side"
    if unit is None or unit not in FUNCTIONAL:
        return None
    chord = re.match(r"^lane (\d) chord banks$", unit)
    if chord:
        return f"lane {chord.group(1)}"
    if unit == "span buffers":
        lane = re.match(r"^g_lane\[(\d)\]", instance).group(1)
        return f"lane {lane}" if pin.startswith("A_") else "renderer control and key output"
    if unit == "descriptor SRAM":
        return "flattener"
    return unit


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        if pattern.match(port):
            return unit
    return None


# clock network

def trace_clocks(netlist):
    tree = {}
    gates = {}
    sinks = collections.defaultdict(list)
    odd = []
    for clock in CLOCK_PORTS:
        nets = [net for net, port in netlist.ports_in.items() if port == clock]
        if len(nets) != 1:
            raise InputError(f"clock port {clock} drives {len(nets)} nets")
        stack = [(nets[0], None, None)]
        while stack:
            net, branch, parent = stack.pop()
            for instance, pin in netlist.sinks.get(net, []):
                cell = netlist.cell[instance]
                if cell == GATE_CELL and pin == "CLK":
                    gates[instance] = (clock, parent)
                    for _, out in netlist.outputs[instance]:
                        stack.append((out, instance, instance))
                elif TREE_CELL.match(cell) and len(netlist.inputs[instance]) == 1:
                    if instance in tree:
                        raise InputError(f"clock tree cell {instance} reached twice")
                    tree[instance] = (clock, branch, parent)
                    for _, out in netlist.outputs[instance]:
                        stack.append((out, branch, instance))
                elif pin in CLOCK_PINS:
                    sinks[parent].append((instance, clock, branch))
                else:
                    odd.append((instance, pin, clock))
    return tree, gates, sinks, odd


# units by connectivity

def cone_units(netlist, units, start, forward, control):
    found = set()
    seen = {start}
    stack = [start]
    while stack:
        instance = stack.pop()
        if forward:
            steps = []
            for net, sinks, ports in netlist.fanout(instance):
                steps += [(other, pin) for other, pin in sinks]
                found.update(unit for unit in map(port_unit, ports) if unit)
        else:
            steps = []
            for pin, net in netlist.inputs[instance]:
                if pin in CONTROL_PINS and not control:
                    continue
                if net in netlist.driver:
                    steps.append(netlist.driver[net])
                elif net in netlist.ports_in:
                    unit = port_unit(netlist.ports_in[net])
                    if unit:
                        found.add(unit)
        for other, pin in steps:
            if forward and pin in CONTROL_PINS and not control:
                continue
            if forward and pin in CLOCK_PINS:
                continue
            unit = evidence(netlist, units, other, pin)
            if unit:
                found.add(unit)
            elif other not in seen and transparent(netlist, units, other):
                seen.add(other)
                stack.append(other)
    return found


def transparent(netlist, units, instance):
    unit = units.get(instance)
    return unit is None or unit in dict(REPAIR_KINDS)


def first_level(netlist, units, start, control=False):
    counts = collections.Counter()
    frontier = [start]
    seen = {start}
    while frontier and not counts:
        following = []
        for instance in frontier:
            for net, sinks, ports in netlist.fanout(instance):
                for port in ports:
                    if port_unit(port):
                        counts[port_unit(port)] += 1
                for other, pin in sinks:
                    if pin in CLOCK_PINS or (pin in CONTROL_PINS and not control):
                        continue
                    unit = evidence(netlist, units, other, pin)
                    if unit:
                        counts[unit] += 1
                    elif other not in seen and transparent(netlist, units, other):
                        seen.add(other)
                        following.append(other)
        frontier = following
    return counts


def decide(netlist, units, instance):
    for forward in (True, False):
        for control in (False, True):
            found = cone_units(netlist, units, instance, forward, control)
            if len(found) == 1:
                return found.pop(), ("fan-out" if forward else "fan-in") + (" with control pins" if control else "")
            if found:
                break
    for control in (False, True):
        counts = first_level(netlist, units, instance, control).most_common()
        if counts and (len(counts) == 1 or counts[0][1] > counts[1][1]):
            return counts[0][0], "most loads at the nearest level"
    return None, None


def assign(rows, netlist):
    units = {}
    rules = collections.Counter()
    for name, row in rows.items():
        unit = unit_by_name(name, row[0])
        if unit:
            units[name] = unit
            rules["name"] += 1
    tree, gates, sinks, odd = trace_clocks(netlist)
    for name, (clock, _, _) in tree.items():
        if name in units and units[name] not in dict(REPAIR_KINDS):
            raise InputError(f"clock tree cell {name} also has the unit {units[name]} by its name")
        units[name] = f"clock tree, {clock}"
        rules["clock network"] += 1
    for name in rows:
        if name.startswith("clkbuf_") and name not in tree:
            raise InputError(f"{name} is named as a clock buffer but is not on a clock network")
    # a cell whose neighbours are decided later in a pass waits for the next pass
    pending = [name for name in rows if name not in units and UNNAMED_LOGIC.match(name)]
    while pending:
        waiting = []
        for name in pending:
            unit, rule = decide(netlist, units, name)
            if unit:
                units[name] = unit
                rules[rule] += 1
            else:
                waiting.append(name)
        if len(waiting) == len(pending):
            break
        pending = waiting
    clocks = (tree, gates, sinks, odd)
    return units, rules, clocks


def drive_units(netlist, units):
    driven = {}
    for name, unit in units.items():
        if unit not in dict(REPAIR_KINDS):
            continue
        found = cone_units(netlist, units, name, True, False) or cone_units(netlist, units, name, True, True)
        if len(found) == 1:
            driven[name] = found.pop()
            continue
        counts = first_level(netlist, units, name, True).most_common()
        if counts and (len(counts) == 1 or counts[0][1] > counts[1][1]):
            driven[name] = counts[0][0]
        else:
            driven[name] = "several units, no majority"
    return driven


# tables

def milliwatts(value):
    return f"{value * 1e3:.4f}"


def rst_table(headers, body):
    columns = list(zip(*([headers] + body))) if body else [[h] for h in headers]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def sums(rows, names):
    total = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for index in range(4):
            total[index] += rows[name][index + 1]
    return total


def power_rows(rows, groups, order, grand):
    body = []
    for group in order:
        names = groups.get(group, [])
        if not names:
            continue
        internal, switching, leakage, total = sums(rows, names)
        body.append([group, len(names), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), f"{100 * total / grand:.2f}"])
    return body


HEADINGS = ["unit", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]


def report(rows, netlist, units, rules, clocks, options):
    grand = sum(row[4] for row in rows.values())
    groups = collections.defaultdict(list)
    for name, unit in units.items():
        groups[unit].append(name)
    order = unit_order()
    extra = sorted(set(groups) - set(order))
    if extra:
        raise InputError(f"units outside the table: {', '.join(extra)}")
    added = sum(sums(rows, names)[3] for names in groups.values())
    if abs(added - grand) > 1e-9 * grand or sum(len(v) for v in groups.values()) != len(rows):
        raise InputError(f"unit totals add up to {added * 1e3:.6f} mW, the file to {grand * 1e3:.6f} mW")
    print(f"instances {len(rows)}, total {grand * 1e3:.4f} mW, unit totals add up to {added * 1e3:.4f} mW")
    print("units assigned by " + ", ".join(f"{rule} {count}" for rule, count in rules.most_common()))
    print()
    print("Power by unit")
    print()
    print(rst_table(HEADINGS, power_rows(rows, groups, order, grand)))

    macros = collections.defaultdict(list)
    for name, row in rows.items():
        if row[0].startswith(MACRO_PREFIX):
            macros[row[0]].append(name)
    print()
    print("Macros by kind")
    print()
    print(rst_table(["kind"] + HEADINGS[1:], power_rows(rows, macros, sorted(macros), grand)))

    tree, gates, sinks, odd = clocks
    branches = collections.defaultdict(list)
    for name, (clock, branch, _) in tree.items():
        branches[f"{clock}, {'below a clock gate' if branch else 'free-running'}"].append(name)
    for name, (clock, _) in gates.items():
        branches[f"{clock}, clock gates"].append(name)
    order_tree = [f"{clock}, {part}" for clock in CLOCK_PORTS
                  for part in ("free-running", "clock gates", "below a clock gate")]
    print()
    print("Clock network by clock (clock gates are also counted in their units)")
    print()
    print(rst_table(["cells"] + HEADINGS[1:], power_rows(rows, branches, order_tree, grand)))
    if odd:
        print(f"clock nets that reach other pins: {len(odd)}, first {odd[0]}")

    driven = drive_units(netlist, units)
    by_drive = collections.defaultdict(list)
    for name, unit in driven.items():
        by_drive[unit].append(name)
    print()
    print("Repair, hold and port buffers by the unit they drive")
    print()
    print(rst_table(["driven unit"] + HEADINGS[1:],
                    power_rows(rows, by_drive, [u for u in order if u in by_drive] +
                               sorted(u for u in by_drive if u not in order), grand)))

    if options.groups:
        signoff_groups(rows, options.groups, grand)
    activity = read_activity(options.activity) if options.activity else None
    workload = read_report(options.report) if options.report else None
    if workload:
        expected = workload["power_mw"]
        if abs(expected - grand * 1e3) > 5e-4 * expected:
            raise InputError(f"the report gives {expected:.4f} mW, the instance table {grand * 1e3:.4f} mW")
        print(f"\nthe report's power_mw {expected:.4f} matches the instance table")
    if activity:
        gate_cycles(activity, gates, tree, sinks, rows, workload)
        shares = leaf_shares(rows, tree, gates, sinks)
        leaf_table(rows, units, shares)
        quiet_registers(activity, rows, units, sinks, shares)
    if options.slack:
        repair_slack(options.slack, rows, netlist, units, options.ample)


# sign-off groups

def signoff_groups(rows, path, grand):
    named = collections.defaultdict(set)
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if line.startswith("GROUP "):
                words = line.split(" ", 2)
                if len(words) != 3 or words[1] not in ("clock", "sequential"):
                    raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
                named[words[1]].add(words[2].strip())
    if not named:
        raise InputError(f"{path}: no GROUP lines")
    unknown = [name for members in named.values() for name in members if name not in rows]
    if unknown:
        raise InputError(f"{path}: {len(unknown)} grouped instances are not in the table, first {unknown[0]}")
    groups = collections.defaultdict(list)
    for name, row in rows.items():
        if name in named["clock"]:
            groups["clock"].append(name)
        elif row[0].startswith(MACRO_PREFIX):
            groups["macro"].append(name)
        elif name in named["sequential"]:
            groups["sequential"].append(name)
        else:
            groups["combinational"].append(name)
    print()
    print("Sign-off groups (clock and register lists of the power check, macros by cell)")
    print()
    print(rst_table(["group"] + HEADINGS[1:],
                    power_rows(rows, groups, ["clock", "sequential", "combinational", "macro"], grand)))


# activity

def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith("set "):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                rates[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
    if not rates:
        raise InputError(f"{path}: no activity")
    return rates


def read_report(path):
    figures = json.load(open(path))["checks"]["power"]["figures"]
    found = {}
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            raise InputError(f"{path}: the power check has no {key}")
        found[key] = figures[key]["value"]
    return found


def pin_rate(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise InputError(f"no activity for {key}")
    return activity[key][0]


def gate_cycles(activity, gates, tree, sinks, rows, workload):
    seconds = workload["workload_ns"] * 1e-9 if workload else None
    below = collections.defaultdict(list)
    for name, (_, branch, _) in tree.items():
        if branch:
            below[branch].append(name)
    kinds = collections.OrderedDict()
    for gate, (clock, _) in sorted(gates.items()):
        kind = re.sub(r"\[\d+\]", "[N]", gate.rsplit(".u_cell", 1)[0])
        kinds.setdefault((kind, clock), []).append(gate)
    body = []
    for (kind, clock), members in kinds.items():
        clock_rate = activity[clock][0]
        shares = [pin_rate(activity, gate, "GCLK") / clock_rate for gate in members]
        cells = [name for gate in members for name in below[gate]]
        loads = sum(len(sinks_below(gate, sinks, tree)) for gate in members)
        share = sum(shares) / len(shares)
        cycles = f"{share * clock_rate * seconds / 2:.0f}" if seconds else "-"
        body.append([kind, clock, len(members), loads, cycles, f"{100 * share:.3f}",
                     f"{100 * min(shares):.3f} to {100 * max(shares):.3f}", len(cells),
                     milliwatts(sums(rows, cells)[3])])
    print()
    print("Clock gates: cycles open in the workload (rising edges at GCLK, mean over the gates of a kind)")
    print()
    print(rst_table(["gate", "clock", "gates", "clock pins", "cycles open", "open %", "range %",
                     "tree cells below", "tree mW"], body))
    if seconds:
        print()
        print("clock cycles in the workload: " + ", ".join(
            f"{clock} {activity[clock][0] * seconds / 2:.0f}" for clock in CLOCK_PORTS))

    children = collections.defaultdict(list)
    gate_parent = collections.defaultdict(list)
    for name, (_, _, parent) in tree.items():
        children[parent].append(name)
    for gate, (_, parent) in gates.items():
        gate_parent[parent].append(gate)
    body = []
    for name, (clock, branch, _) in sorted(tree.items()):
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
        if not reached:
            continue
        gated = sum(len(sinks_below(gate, sinks, tree)) for gate in reached)
        share = max(pin_rate(activity, gate, "GCLK") for gate in reached) / activity[clock][0]
        power = rows[name][4]
        body.append((free, [name, rows[name][0], len(reached), gated, free, f"{100 * share:.2f}",
                            milliwatts(power), milliwatts(power * (1 - share))]))
    body.sort(key=lambda item: (item[0], item[1][0]))
    print()
    print("Free-running tree cells above the clock gates (open share: the largest of the gates they reach)")
    print()
    print(rst_table(["cell", "size", "gates", "gated pins", "free-running pins", "open %", "total mW",
                     "closed part mW"], [row for _, row in body]))


def sinks_below(gate, sinks, tree):
    found = list(sinks.get(gate, []))
    for name, (_, branch, _) in tree.items():
        if branch == gate:
            found += sinks.get(name, [])
    return found


def leaf_shares(rows, tree, gates, sinks):
    # a free-running cell that drives clock pins is split evenly over the pins and cells it drives
    children = collections.Counter(parent for _, (_, _, parent) in tree.items())
    children.update(parent for _, (_, parent) in gates.items())
    shares = collections.Counter()
    for name, (clock, branch, _) in tree.items():
        if branch is not None or not sinks.get(name):
            continue
        loads = len(sinks[name]) + children[name]
        for instance, _, _ in sinks[name]:
            shares[instance] += rows[name][4] / loads
    return shares


def leaf_table(rows, units, shares):
    by_unit = collections.Counter()
    pins = collections.Counter()
    for instance, power in shares.items():
        unit = units[instance]
        if unit.startswith("renderer box unit"):
            unit = "renderer box units"
        by_unit[unit] += power
        pins[unit] += 1
    print()
    print("Free-running leaf cells of the clock trees, split over the clock pins they drive, by unit")
    print()
    print(rst_table(["unit of the clock pins", "pins", "leaf mW"],
                    [[unit, pins[unit], milliwatts(power)] for unit, power in by_unit.most_common()]))


def quiet_registers(activity, rows, units, sinks, shares):
    clock_of = {}
    for members in sinks.values():
        for instance, clock, branch in members:
            clock_of[instance] = (clock, branch)
    groups = collections.defaultdict(list)
    every = []
    for name, row in rows.items():
        if not row[0].startswith("sg13g2_sdf") or name not in clock_of:
            continue
        clock, branch = clock_of[name]
        clock_rate = activity[clock][0]
        if pin_rate(activity, name, "CLK") < 0.99 * clock_rate:
            continue
        every.append(name)
        register = re.sub(r"\[\d+\]", "[N]", name.split("$")[0])
        groups[register].append((name, pin_rate(activity, name, "Q") / clock_rate, clock))
    body = []
    quiet = []
    for register, members in groups.items():
        toggles = [share for _, share, _ in members]
        if sum(toggles) / len(toggles) >= 0.01:
            continue
        names = [name for name, _, _ in members]
        quiet += names
        if len(names) < 8:
            continue
        internal, _, _, total = sums(rows, names)
        unit = units[names[0]]
        if unit.startswith("renderer box unit"):
            unit = "renderer box units"
        body.append((total, [register, members[0][2], unit, len(names),
                             f"{100 * sum(toggles) / len(toggles):.3f}", f"{100 * max(toggles):.3f}",
                             milliwatts(internal), milliwatts(total),
                             milliwatts(sum(shares[name] for name in names))]))
    body.sort(key=lambda item: -item[0])
    print()
    print("Registers clocked on every edge whose Q changes on fewer than 1% of the edges, groups of 8 or more")
    print()
    print(rst_table(["register", "clock", "unit", "flops", "Q toggles per edge %", "largest bit %",
                     "internal mW", "total mW", "leaf mW"], [row for _, row in body]))
    print(f"flops clocked on every edge: {len(every)}, {milliwatts(sums(rows, every)[3])} mW; under 1% "
          f"(groups of any size): {len(quiet)}, {milliwatts(sums(rows, quiet)[3])} mW")


# slack of repair buffers

def read_slack(path):
    slack = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            if fields[1] != "max" or fields[2] not in ("setup", "output"):
                continue
            try:
                value = float(fields[4])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            endpoint = fields[5]
            slack[endpoint] = min(value, slack.get(endpoint, value))
    if not slack:
        raise InputError(f"{path}: no setup slack lines")
    return slack


def repair_slack(path, rows, netlist, units, ample):
    slack = read_slack(path)
    body = []
    for kind, _ in REPAIR_KINDS:
        members = [name for name, unit in units.items() if unit == kind]
        worst = {}
        for name in members:
            worst[name] = cone_slack(netlist, units, name, slack)
        known = [name for name in members if worst[name] is not None]
        for limit in ample:
            picked = [name for name in known if worst[name] >= limit]
            internal, _, leakage, total = sums(rows, picked)
            body.append([kind, len(members), len(members) - len(known), f">= {limit:g} ns", len(picked),
                         milliwatts(internal + leakage), milliwatts(total)])
    print()
    print("Repair buffers by the worst setup slack of the endpoints they reach (slow corner)")
    print()
    print(rst_table(["kind", "buffers", "no timed endpoint", "slack", "buffers there", "internal and leakage mW",
                     "total mW"], body))


def combinational(cell):
    return not (cell.startswith(MACRO_PREFIX) or cell.startswith("sg13g2_sdf") or cell == GATE_CELL)


def cone_slack(netlist, units, start, slack):
    worst = None
    seen = {start}
    stack = [start]
    while stack:
        instance = stack.pop()
        for net, sinks, ports in netlist.fanout(instance):
            for port in ports:
                if port in slack:
                    worst = slack[port] if worst is None else min(worst, slack[port])
            for other, pin in sinks:
                key = f"{other}/{pin}"
                if key in slack:
                    worst = slack[key] if worst is None else min(worst, slack[key])
                elif other not in seen and pin not in CLOCK_PINS and combinational(netlist.cell[other]):
                    seen.add(other)
                    stack.append(other)
    return worst


# self-test

TEST_LEF = """MACRO sg13g2_buf_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1
MACRO sg13g2_nand2_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1
MACRO sg13g2_sdfrbpq_1
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbpq_1
MACRO sg13g2_fill_1
END sg13g2_fill_1
"""

TEST_COMPONENTS = [
    ("clkbuf_0_clk_core", "sg13g2_buf_1"),
    ("clkbuf_0_clk_pix", "sg13g2_buf_1"),
    ("clkbuf_0_clk_ctl", "sg13g2_buf_1"),
    ("u_flattener.state$_DFF_P_", "sg13g2_sdfrbpq_1"),
    ("g_lane\\[0\\].u_lane.busy$_DFF_P_", "sg13g2_sdfrbpq_1"),
    ("_000001_", "sg13g2_nand2_1"),
    ("FILLER_0_1", "sg13g2_fill_1"),
]

TEST_NETS = [
    "clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A )",
    "clk_pix ( PIN clk_pix ) ( clkbuf_0_clk_pix A )",
    "clk_ctl ( PIN clk_ctl ) ( clkbuf_0_clk_ctl A )",
    "clknet_0_clk_core ( clkbuf_0_clk_core X ) ( u_flattener.state$_DFF_P_ CLK )"
    " ( g_lane\\[0\\].u_lane.busy$_DFF_P_ CLK )",
    "state ( u_flattener.state$_DFF_P_ Q ) ( _000001_ A )",
    "busy ( g_lane\\[0\\].u_lane.busy$_DFF_P_ Q ) ( _000001_ B )",
    "next ( _000001_ Y ) ( u_flattener.state$_DFF_P_ D )",
]


BOX_GATE_NAME = "u_renderer.g_lane\\[1\\].g_box\\[2\\].u_box_gate.u_cell"


def write_case(folder, tsv_lines, components, nets):
    lef = os.path.join(folder, "cells.lef")
    layout = os.path.join(folder, "case.def")
    table = os.path.join(folder, "instances.tsv")
    with open(lef, "w") as out:
        out.write(TEST_LEF)
    with open(layout, "w") as out:
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, cell in components:
            out.write(f"    - {name} {cell} + PLACED ( 0 0 ) N ;\n")
        out.write(f"END COMPONENTS\nNETS {len(nets)} ;\n")
        for net in nets:
            out.write(f"    - {net} + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")
    with open(table, "w") as out:
        out.write("\t".join(HEADER) + "\n" + "".join(line + "\n" for line in tsv_lines))
    return [sys.executable, os.path.abspath(__file__), "--def", layout, "--lef", lef, table]


def test_row(name, cell, watts):
    return f"{name.replace(chr(92), '')}\t{cell}\t{watts}\t0.0\t0.0\t{watts}"


def self_test():
    good = [test_row(name, cell, "1e-06") for name, cell in TEST_COMPONENTS]
    cases = [
        ("a clean table", good, TEST_COMPONENTS, TEST_NETS, 0, "unit totals add up"),
        ("an unparsable line", good[:3] + ["u_flattener.state$_DFF_P_\tsg13g2_sdfrbpq_1\tone\t0\t0\t1"] + good[4:],
         TEST_COMPONENTS, TEST_NETS, 1, "instances.tsv:5: cannot parse"),
        ("a box unit's clock gate", good + [test_row(BOX_GATE_NAME, "sg13g2_nand2_1", "1e-06")],
         TEST_COMPONENTS + [(BOX_GATE_NAME, "sg13g2_nand2_1")], TEST_NETS, 0, "renderer box unit 6 "),
        ("an instance of no unit", good + [test_row("_000002_", "sg13g2_nand2_1", "1e-06")],
         TEST_COMPONENTS + [("_000002_", "sg13g2_nand2_1")], TEST_NETS, 1, "instances.tsv:9: _000002_ is in no unit"),
    ]
    failed = 0
    for title, lines, components, nets, status, message in cases:
        with tempfile.TemporaryDirectory() as folder:
            command = write_case(folder, lines, components, nets)
            done = subprocess.run(command, capture_output=True, text=True)
        output = done.stdout + done.stderr
        passed = done.returncode == status and message in output
        failed += not passed
        lines = done.stderr.strip().splitlines() or done.stdout.strip().splitlines() or ["(no output)"]
        last = lines[0]
        print(f"{'ok  ' if passed else 'FAIL'} {title}: exit {done.returncode}, {last}")
    print(f"self-test: {'PASS' if not failed else 'FAIL'}, {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Power of the final layout by unit, from the power check's "
                                                 "instance table.")
    parser.add_argument("instances", nargs="?", help="instances.tsv of the power check")
    parser.add_argument("--def", dest="layout", help="final DEF of the same layout")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pin directions (default: the kit's)")
    parser.add_argument("--groups", help="clocks.log of the power check, for the sign-off groups")
    parser.add_argument("--activity", help="activity.tcl that the power check read")
    parser.add_argument("--report", help="report.json of the same run, for power_mw and workload_ns")
    parser.add_argument("--slack", help="sta.tsv of the sign-off timing at the slow corner, functional mode")
    parser.add_argument("--ample", type=float, action="append", help="slack limits in ns (default 1, 2 and 3)")
    parser.add_argument("--self-test", action="store_true", help="run on bad inputs and expect failures")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not options.instances or not options.layout:
        parser.error("the instance table and --def are needed")
    options.ample = options.ample or [1.0, 2.0, 3.0]
    try:
        rows = read_instances(options.instances)
        components, nets = read_def(options.layout)
        for name, row in rows.items():
            if name not in components:
                raise InputError(f"{options.instances}:{row[5]}: {name} is not in the DEF")
            if components[name][0] != row[0]:
                raise InputError(f"{options.instances}:{row[5]}: {name} is {row[0]} here and "
                                 f"{components[name][0]} in the DEF")
        if len(components) != len(rows):
            raise InputError(f"the DEF has {len(components)} components, the table {len(rows)} instances")
        directions = read_directions(options.lef or kit_lefs({row[0] for row in rows.values()}))
        netlist = Netlist(components, nets, directions)
        units, rules, clocks = assign(rows, netlist)
        missing = [name for name in rows if name not in units]
        if missing:
            for name in missing[:20]:
                print(f"{options.instances}:{rows[name][5]}: {name} is in no unit",
                      file=sys.stderr)
            raise InputError(f"{len(missing)} instances are in no unit")
        report(rows, netlist, units, rules, clocks, options)
    except (InputError, OSError) as error:
        print(f"power_units: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
