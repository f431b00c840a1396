#!/usr/bin/env python3
"""usage: scripts/compare_views.py [--self-test] --name NAME REFERENCE FOLDER

Compares the abstract and the timing views of a drop-in stepping with those of
the stepping it replaces. NAME.lef in FOLDER must have the macro name, size and
pins of NAME.lef in REFERENCE: every pin's name, direction, use, layers, shapes
and their positions, in the same order. Each NAME_CORNER.lib must have the
cell name, pins, buses, bus widths and directions of the reference's. Antenna
figures, obstructions, areas and timing arcs may differ. WORK (scratch folder
for the self-test) may come from the environment."""

import argparse
import os
import re
import shutil
import sys
import tempfile

CORNERS = ["slow", "typ", "fast"]


class CompareError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path} is missing")
    with open(path) as stream:
        return stream.read()


def read_lef(path):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$", text, re.M)
    if len(macros) != 1:
        raise CompareError(f"{path}: {len(macros)} MACRO statements")
    sizes = re.findall(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if len(sizes) != 1:
        raise CompareError(f"{path}: {len(sizes)} SIZE statements")
    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    shapes.append((layer, tuple(float(value) for value in words[1:])))
                else:
                    raise CompareError(f"{path}: pin {name}: cannot read '{line.strip()}'")
        if not direction or not shapes:
            raise CompareError(f"{path}: pin {name} has no direction or no shape")
        pins.append((name, direction.group(1), use.group(1) if use else "SIGNAL", tuple(shapes)))
    if not pins:
        raise CompareError(f"{path}: no pins")
    return macros[0], tuple(float(value) for value in sizes[0]), pins


def read_liberty(path):
    text = read_text(path)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", text, re.M)
    if len(cells) != 1:
        raise CompareError(f"{path}: {len(cells)} cells")
    widths = {}
    for name, body in re.findall(r"^\s*type\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{(.*?)\}", text, re.S | re.M):
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        if not width:
            raise CompareError(f"{path}: type {name} has no bit_width")
        widths[name] = int(width.group(1))
    pins = {}
    for kind, name, body in re.findall(
            r"^\s*(pin|bus|pg_pin)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{\s*$(.*?)(?=^\s*(?:pin|bus|pg_pin)\s*\(|\Z)",
            text, re.S | re.M):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        if kind == "pg_pin":
            pg_type = re.search(r"^\s*pg_type\s*:\s*(\w+)\s*;", body, re.M)
            pins[name] = ("pg_pin", pg_type.group(1) if pg_type else None)
            continue
        if not direction:
            raise CompareError(f"{path}: {kind} {name} has no direction")
        entry = (kind, direction.group(1))
        if kind == "bus":
            bus_type = re.search(r"^\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", body, re.M)
            if not bus_type or bus_type.group(1) not in widths:
                raise CompareError(f"{path}: bus {name} has no known bus_type")
            entry += (widths[bus_type.group(1)],)
        pins[name] = entry
    if not pins:
        raise CompareError(f"{path}: no pins")
    return cells[0], pins


def compare(reference, folder, name):
    lines = []
    failures = 0

    def verdict(good, text):
        nonlocal failures
        failures += not good
        lines.append(("ok   " if good else "FAIL ") + text)

    lef = name + ".lef"
    old_macro, old_size, old_pins = read_lef(os.path.join(reference, lef))
    new_macro, new_size, new_pins = read_lef(os.path.join(folder, lef))
    verdict(new_macro == old_macro == name, f"{lef}: MACRO {new_macro}, reference {old_macro}")
    verdict(new_size == old_size, f"{lef}: SIZE {new_size[0]} x {new_size[1]} um, reference {old_size[0]} x {old_size[1]} um")
    old_order = [pin[0] for pin in old_pins]
    new_order = [pin[0] for pin in new_pins]
    verdict(new_order == old_order, f"{lef}: {len(new_order)} pins in order, reference {len(old_order)}"
            + ("" if new_order == old_order else
               f", first difference at {next((i for i, (a, b) in enumerate(zip(new_order, old_order)) if a != b), min(len(new_order), len(old_order)))}"))
    old_by_name = {pin[0]: pin for pin in old_pins}
    differing = [pin[0] for pin in new_pins if old_by_name.get(pin[0]) != pin]
    verdict(not differing, f"{lef}: direction, use, layer, shape and position of every pin"
            + (f", {len(differing)} differ: {' '.join(differing[:4])}" if differing else ""))

    for corner in CORNERS:
        lib = f"{name}_{corner}.lib"
        old_cell, old_lib_pins = read_liberty(os.path.join(reference, lib))
        new_cell, new_lib_pins = read_liberty(os.path.join(folder, lib))
        verdict(new_cell == old_cell == name, f"{lib}: cell {new_cell}, reference {old_cell}")
        changed = sorted(pin for pin in set(old_lib_pins) | set(new_lib_pins)
                         if old_lib_pins.get(pin) != new_lib_pins.get(pin))
        verdict(not changed, f"{lib}: {len(new_lib_pins)} pins and buses with their directions and widths, "
                f"reference {len(old_lib_pins)}" + (f", {len(changed)} differ: {' '.join(changed[:4])}" if changed else ""))
    return failures, lines


def run(reference, folder, name):
    try:
        failures, lines = compare(reference, folder, name)
    except CompareError as error:
        print(f"compare_views: {error}")
        return 1
    print("\n".join(lines))
    print(f"compare_views: {'PASS' if not failures else 'FAIL'}, {len(lines) - failures} of {len(lines)} items")
    return 1 if failures else 0


def self_test(reference, name, work):
    def direction_flipped(text):
        return re.sub(r"(PIN key_valid\s+DIRECTION )OUTPUT", r"\1INPUT", text, count=1)

    def pin_moved(text):
        return re.sub(r"(PIN clk_core\b.*?RECT\s+)(\S+)",
                      lambda match: match.group(1) + f"{float(match.group(2)) + 0.48:.2f}", text, count=1, flags=re.S)

    def liberty_direction(text):
        return re.sub(r'(pin\("key_valid"\) \{\s*direction : )output', r"\1input", text, count=1)

    def liberty_pin_renamed(text):
        return text.replace('pin("vid_frame")', 'pin("vid_frames")', 1)

    cases = [
        ("the reference itself", None, None, 0),
        ("LEF pin key_valid made an input", name + ".lef", direction_flipped, 1),
        ("LEF pin clk_core moved by one column", name + ".lef", pin_moved, 1),
        ("Liberty pin key_valid made an input", name + "_slow.lib", liberty_direction, 1),
        ("Liberty pin vid_frame renamed", name + "_typ.lib", liberty_pin_renamed, 1),
    ]
    passed = 0
    for label, view, mutate, expected in cases:
        copy = os.path.join(work, "copy")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        for view_name in [name + ".lef"] + [f"{name}_{corner}.lib" for corner in CORNERS]:
            shutil.copy(os.path.join(reference, view_name), copy)
        if view:
            path = os.path.join(copy, view)
            text = read_text(path)
            changed = mutate(text)
            if changed == text:
                print(f"FAIL {label}: the mutation changed nothing")
                continue
            with open(path, "w") as stream:
                stream.write(changed)
        try:
            failures, lines = compare(reference, copy, name)
            status = 1 if failures else 0
            detail = next((line for line in lines if line.startswith("FAIL")), lines[-1])
        except CompareError as error:
            status, detail = 1, str(error)
        good = status == expected
        passed += good
        print(f"{'ok  ' if good else 'FAIL'} {label}: exit {status}, {detail}")
    print(f"self-test: {'PASS' if passed == len(cases) else 'FAIL'}, {passed} of {len(cases)} cases as expected")
    return 0 if passed == len(cases) else 1


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--name", required=True)
    parser.add_argument("reference")
    parser.add_argument("folder", nargs="?")
    options = parser.parse_args(arguments)
    if options.self_test:
        work = os.environ.get("WORK") or tempfile.mkdtemp(prefix="compare_views_")
        os.makedirs(work, exist_ok=True)
        return self_test(options.reference, options.name, work)
    if not options.folder:
        parser.error("FOLDER is needed")
    return run(options.reference, options.folder, options.name)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
