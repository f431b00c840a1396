#!/usr/bin/env python3
"""usage: scan_shift.py lengths NETLIST CHAINS
       scan_shift.py break NETLIST OUTPUT swap|cut"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]\.$]+)?\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


def clean(net):
    return net[1:] if net.startswith("\\") else net


def is_scan_flop(cell):
    return re.match(r"sg13g2_sdf", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def parse(path):
    text = open(path).read()
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return text, instances, loads


def trace(instances, loads, chain):
    """flops of one chain in shift order, or an error text"""
    net = f"scan_in[{chain}]"
    flops = []
    seen = set()
    target = f"scan_out[{chain}]"
    while True:
        inverted = False
        found = []
        stack = [(net, False)]
        while stack:
            current, parity = stack.pop()
            if current == target or (current.startswith("scan_out[") and current != net):
                found.append((current, parity))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if is_scan_flop(cell) and pin == "SCD":
                    found.append((name, parity))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = pins.get("X") or pins.get("Y")
                    if output:
                        stack.append((output, parity ^ is_inverter(cell)))
        if len(found) != 1:
            return flops, f"splits or stops after {len(flops)} flops ({len(found)} scan loads)"
        step, inverted = found[0]
        if inverted:
            return flops, f"is inverted after {len(flops)} flops"
        if step == target:
            return flops, None
        if step.startswith("scan_out["):
            return flops, f"ends on {step}"
        if step in seen:
            return flops, f"loops back to {step}"
        seen.add(step)
        flops.append(step)
        net = instances[step][1].get("Q")
        if net is None:
            return flops, f"stops at {step}, whose Q is open"


def lengths(path, chains):
    _, instances, loads = parse(path)
    status = 0
    chained = 0
    for chain in range(chains):
        flops, error = trace(instances, loads, chain)
        if error:
            print(f"FAIL chain {chain} {error}")
            status = 1
        else:
            print(f"+length{chain}={len(flops)}")
        chained += len(flops)
    scan_flops = sum(1 for cell, _ in instances.values() if is_scan_flop(cell))
    plain_flops = sum(1 for cell, _ in instances.values() if re.match(r"sg13g2_df", cell))
    print(f"scan flops {scan_flops}, in chains {chained}, flops without scan {plain_flops}")
    if scan_flops == 0 or chained != scan_flops:
        print(f"FAIL {scan_flops - chained} scan flops are in no chain")
        status = 1
    return status


def rename_pin_net(text, instance, pin, old, new):
    """rewires one pin of one instance from net old to net new"""
    head = re.compile(r"^\s*\w+\s+" + re.escape(escaped(instance)) + r"\s*\(", re.M).search(text)
    if head is None:
        sys.exit(f"break: no instance {instance}")
    end = text.index(");", head.end())
    body = text[head.end():end]
    pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(escaped(old)) + r"\s*\)")
    body, count = pattern.subn(lambda _: f".{pin}({escaped(new)})", body)
    if count != 1:
        sys.exit(f"break: pin {pin} of {instance} is not on {old}")
    return text[:head.end()] + body + text[end:]


def escaped(name):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def is_diode(cell):
    return cell.startswith("sg13g2_antenna")


def break_netlist(path, output, kind):
    text, instances, loads = parse(path)
    if kind == "swap":
        # the first loads of scan_in[0] and scan_in[1] trade inputs, antenna diodes left aside
        first = [load for load in loads.get("scan_in[0]", []) if not is_diode(instances[load[0]][0])]
        second = [load for load in loads.get("scan_in[1]", []) if not is_diode(instances[load[0]][0])]
        if len(first) != 1 or len(second) != 1:
            sys.exit("break: scan_in[0] or scan_in[1] has no single load")
        (name_a, pin_a), (name_b, pin_b) = first[0], second[0]
        text = rename_pin_net(text, name_a, pin_a, "scan_in[0]", "scan_in[1]")
        text = rename_pin_net(text, name_b, pin_b, "scan_in[1]", "scan_in[0]")
        print(f"swapped scan_in[0] and scan_in[1] at {name_a} and {name_b}")
    elif kind == "cut":
        # the middle flop of chain 5 takes its scan input from its own output
        flops, error = trace(instances, loads, 5)
        if error or len(flops) < 3:
            sys.exit(f"break: chain 5 cannot be cut ({error})")
        victim = flops[len(flops) // 2]
        pins = instances[victim][1]
        text = rename_pin_net(text, victim, "SCD", pins["SCD"], pins["Q"])
        print(f"cut chain 5 at {victim}, flop {len(flops) // 2 + 1} of {len(flops)}")
    else:
        sys.exit(f"break: unknown kind {kind}")
    open(output, "w").write(text)
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "lengths":
        sys.exit(lengths(sys.argv[2], int(sys.argv[3])))
    if len(sys.argv) == 5 and sys.argv[1] == "break":
        sys.exit(break_netlist(sys.argv[2], sys.argv[3], sys.argv[4]))
    sys.exit(__doc__)
