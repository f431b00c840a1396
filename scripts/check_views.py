#!/usr/bin/env python3
"""usage: scripts/check_views.py [--self-test] [--spares-unused] --name NAME --def LAYOUT.def FOLDER

Reads back the hand-off views NAME.* in FOLDER. Every view must carry NAME, the
abstract must have the size of the layout's die and the netlists' ports as its
pins, and the database must be the one beside LAYOUT.def. With --spares-unused
the spare-cell map must list every spare cell of the netlist as unused. WORK
(scratch folder) may come from the environment."""

import argparse
import filecmp
import functools
import os
import re
import sys
import tempfile

CORNERS = ["slow", "typ", "fast"]
RC_CORNERS = ["rcnom", "rcmax", "rcmin"]
MODES = ["func", "shift"]
SPARE_HEADER = "cell,master,x_um,y_um,clock,scan_chain,scan_position,change"


class CheckError(Exception):
    pass


def view_names(name):
    names = [name + suffix for suffix in (".odb", ".gds", ".lef", ".v", "_pg.v")]
    names += [f"{name}_{corner}.lib" for corner in CORNERS]
    names += [f"{name}_{corner}.spef" for corner in RC_CORNERS]
    names += [f"{name}_{mode}.sdc" for mode in MODES]
    return names


def file_key(path):
    status = os.stat(path)
    return os.path.realpath(path), status.st_size, status.st_mtime_ns


@functools.lru_cache(maxsize=None)
def read_def(key):
    path = key[0]
    header = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                header["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["dbu"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise CheckError(f"{path}: the die is no rectangle: {line.strip()}")
                (x0, y0), (x1, y1) = points
                header["die"] = (int(x0), int(y0), int(x1), int(y1))
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    missing = [item for item in ("design", "dbu", "die") if item not in header]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)} in the header")
    return header


@functools.lru_cache(maxsize=None)
def gds_top_cells(key):
    try:
        import klayout.db
    except ImportError as error:
        raise CheckError(f"the GDS cannot be read without KLayout's Python module: {error}")
    layout = klayout.db.Layout()
    layout.read(key[0])
    return sorted(cell.name for cell in layout.top_cells())


@functools.lru_cache(maxsize=None)
def same_file(first, second):
    return filecmp.cmp(first[0], second[0], shallow=False)


def expand(declarations):
    bits = {}
    for direction, high, low, names in declarations:
        for name in (part.strip() for part in names.split(",")):
            if not name:
                continue
            if high:
                step = 1 if int(low) <= int(high) else -1
                for index in range(int(low), int(high) + step, step):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    return bits


def read_netlist(path, name):
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    instanced = {module for module in modules
                 if re.search(r"^\s*" + re.escape(module) + r"\s+\S+\s*\(", text, re.M)}
    tops = [module for module in modules if module not in instanced]
    body = re.search(r"^\s*module\s+" + re.escape(name) + r"\s*\((.*?)^\s*endmodule", text, re.S | re.M)
    ports = {}
    spares = set()
    if body:
        ports = expand(re.findall(r"^\s*(input|output|inout)\s*(?:\[(-?\d+):(-?\d+)\])?\s*([^;\[]+);",
                                  body.group(1), re.M))
        spares = set(re.findall(r"^\s*\S+\s+(spare_\S+)\s*\(", body.group(1), re.M))
    return tops, ports, spares


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", text, re.M)
    size = re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    origin = re.findall(r"^\s*ORIGIN\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", text, re.M)
    pins = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        pins[pin] = use.group(1) if use else "SIGNAL"
    return macros, foreign, size, origin, pins


def check(folder, name, def_path, spares_unused):
    lines = []

    def verdict(good, text):
        lines.append(("pass " if good else "FAIL ") + text)

    paths = {view: os.path.join(folder, view) for view in view_names(name)}
    if spares_unused:
        paths[name + "_spares.csv"] = os.path.join(folder, name + "_spares.csv")
    missing = [view for view, path in paths.items() if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing views in {folder}: {', '.join(missing)}")
    layout = read_def(file_key(def_path))
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    verdict(layout["design"] == name, f"{os.path.basename(def_path)}: layout of {layout['design']}")

    # database beside the layout
    database = os.path.splitext(def_path)[0] + ".odb"
    if not os.path.isfile(database):
        raise CheckError(f"no database {database} beside the layout")
    verdict(same_file(file_key(paths[name + ".odb"]), file_key(database)),
            f"{name}.odb: the same bytes as {database}")

    # abstract
    lef = name + ".lef"
    macros, foreign, size, origin, lef_pins = read_lef(paths[lef])
    verdict(macros == [name], f"{lef}: MACRO {' '.join(macros) or 'none'}")
    verdict(foreign == [name], f"{lef}: FOREIGN {' '.join(foreign) or 'none'}")
    if len(size) != 1:
        verdict(False, f"{lef}: {len(size)} SIZE statements")
    else:
        width, height = (float(value) for value in size[0])
        die_width, die_height = (x1 - x0) / dbu, (y1 - y0) / dbu
        verdict(round(width * dbu) == x1 - x0 and round(height * dbu) == y1 - y0,
                f"{lef}: SIZE {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
    verdict(all(float(value) == 0.0 for pair in origin for value in pair), f"{lef}: ORIGIN {origin or 'none, 0 0'}")

    # netlists and their ports against the abstract's pins
    signal_pins = {pin for pin, use in lef_pins.items() if use not in ("POWER", "GROUND")}
    supply_pins = set(lef_pins) - signal_pins
    netlist_spares = set()
    for view, expected, kind in ((name + ".v", signal_pins, "signal"), (name + "_pg.v", set(lef_pins), "signal and supply")):
        tops, ports, spares = read_netlist(paths[view], name)
        verdict(tops == [name], f"{view}: top module {' '.join(tops) or 'none'}")
        unpinned = sorted(set(ports) - expected)
        unported = sorted(expected - set(ports))
        verdict(not unpinned and not unported and ports,
                f"{view}: {len(ports)} ports, {lef} {len(expected)} {kind} pins"
                + (f", ports without a pin {unpinned[:4]}" if unpinned else "")
                + (f", pins without a port {unported[:4]}" if unported else ""))
        if view == name + ".v":
            netlist_ports = ports
            netlist_spares = spares
    verdict(len(supply_pins) == 2, f"{lef}: supply pins {' '.join(sorted(supply_pins)) or 'none'}")

    # timing models
    for corner in CORNERS:
        view = f"{name}_{corner}.lib"
        text = open(paths[view]).read()
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", text, re.M)
        verdict(cells == [name], f"{view}: cell {' '.join(cells) or 'none'}")
        pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", text, re.M))
        verdict(pins == set(netlist_ports), f"{view}: {len(pins)} pins, {name}.v {len(netlist_ports)} ports")

    # parasitics
    for corner in RC_CORNERS:
        view = f"{name}_{corner}.spef"
        with open(paths[view]) as stream:
            header = [next(stream, "") for _ in range(20)]
        designs = [match for line in header for match in re.findall(r"^\*DESIGN\s+\"([^\"]*)\"", line)]
        verdict(designs == [name], f"{view}: *DESIGN {' '.join(designs) or 'none'}")

    # constraints
    for mode in MODES:
        view = f"{name}_{mode}.sdc"
        designs = re.findall(r"^\s*current_design\s+(\S+)", open(paths[view]).read(), re.M)
        verdict(designs and set(designs) == {name}, f"{view}: current_design {' '.join(sorted(set(designs))) or 'none'}")

    # layout
    tops = gds_top_cells(file_key(paths[name + ".gds"]))
    verdict(tops == [name], f"{name}.gds: top cell {' '.join(tops) or 'none'}")

    # spare cells
    view = name + "_spares.csv"
    if spares_unused:
        rows = open(paths[view]).read().splitlines()
        cells = {}
        for row in rows[1:]:
            fields = row.split(",")
            if len(fields) != 8:
                raise CheckError(f"{view}: unparsed row {row}")
            cells[fields[0]] = fields[7]
        verdict(rows[:1] == [SPARE_HEADER], f"{view}: header {rows[:1]}")
        verdict(netlist_spares and set(cells) == netlist_spares,
                f"{view}: {len(cells)} spare cells, {name}.v {len(netlist_spares)}")
        changed = sorted(cell for cell, change in cells.items() if change != "unused")
        verdict(not changed, f"{view}: {len(cells) - len(changed)} unused" + (f", used {changed[:4]}" if changed else ""))
    return lines


def run(folder, name, def_path, spares_unused):
    try:
        lines = check(folder, name, def_path, spares_unused)
    except (CheckError, OSError, UnicodeDecodeError, RuntimeError) as error:
        return 2, [f"FAIL cannot check: {error}"]
    return (1 if any(line.startswith("FAIL") for line in lines) else 0), lines


def replace(pattern, replacement, count=1):
    def mutate(text):
        changed, found = re.subn(pattern, replacement, text, count=count, flags=re.M | re.S)
        if found != count:
            raise CheckError(f"self-test: {found} matches of {pattern!r}")
        return changed
    return mutate


def rename_gds(source, target, name):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(source)
    layout.cell(name).name = name + "_x"
    layout.write(target)


def self_test(folder, name, def_path, spares_unused, work):
    status, lines = run(folder, name, def_path, spares_unused)
    if status:
        print("\n".join(lines))
        print("self-test: the views already fail, so a bad copy proves nothing")
        return 2
    signal = re.escape(name)
    cases = [
        ("LEF macro renamed", name + ".lef", replace(r"^(MACRO\s+)" + signal + r"\s*$", r"\g<1>" + name + "_x")),
        ("LEF one site wider", name + ".lef",
         replace(r"^(\s*SIZE\s+)([0-9.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.48:.2f}")),
        ("LEF pin key_valid dropped", name + ".lef", replace(r"^\s*PIN key_valid\s*$.*?^\s*END key_valid\s*$\n", "")),
        ("netlist module renamed", name + ".v", replace(r"^(module\s+)" + signal + r"\b", r"\g<1>" + name + "_x")),
        ("power netlist port dropped", name + "_pg.v", replace(r"^\s*output key_valid;\s*$\n", "")),
        ("slow model cell renamed", name + "_slow.lib",
         replace(r"^(\s*cell\s*\(\s*\"?)" + signal + r"\b", r"\g<1>" + name + "_x")),
        ("shift constraints of another design", name + "_shift.sdc",
         replace(r"^(current_design\s+)" + signal + r"\s*$", r"\g<1>" + name + "_x")),
        ("rcmin parasitics of another design", name + "_rcmin.spef",
         replace(r"^(\*DESIGN\s+\")" + signal + "\"", r"\g<1>" + name + "_x\"")),
        ("GDS top cell renamed", name + ".gds", None),
        ("database of another layout", name + ".odb", None),
    ]
    if spares_unused:
        cases.append(("spare cell used", name + "_spares.csv", replace(r",unused$", ",change1")))
        cases.append(("spare cell missing", name + "_spares.csv", replace(r"^spare_[^\n]*\n", "")))

    result = 0
    for number, (title, view, mutate) in enumerate(cases):
        variant = os.path.join(work, f"case{number}")
        os.makedirs(variant, exist_ok=True)
        for entry in os.listdir(variant):
            os.remove(os.path.join(variant, entry))
        for other in os.listdir(folder):
            if os.path.isfile(os.path.join(folder, other)) and other != view:
                os.symlink(os.path.abspath(os.path.join(folder, other)), os.path.join(variant, other))
        target = os.path.join(variant, view)
        try:
            if view.endswith(".gds"):
                rename_gds(os.path.join(folder, view), target, name)
            elif view.endswith(".odb"):
                os.symlink(os.path.abspath(os.path.join(folder, name + ".gds")), target)
            else:
                open(target, "w").write(mutate(open(os.path.join(folder, view)).read()))
        except (CheckError, OSError, ImportError, RuntimeError) as error:
            print(f"self-test {title}: the bad copy could not be made: {error}")
            return 2
        status, lines = run(variant, name, def_path, spares_unused)
        caught = [line for line in lines if line.startswith("FAIL") and view in line]
        print(f"self-test {title}: {'fails, as it must' if status and caught else 'PASSED'}: {caught[:1]}")
        result |= 0 if status and caught else 1
        os.remove(target)
    return result


def main(arguments):
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--spares-unused", action="store_true")
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("folder")
    options = parser.parse_args(arguments)
    if not os.path.isdir(options.folder) or not os.path.isfile(options.def_path):
        print(__doc__)
        return 2
    if options.self_test:
        work = os.environ.get("WORK") or tempfile.mkdtemp(prefix="check_views.")
        os.makedirs(work, exist_ok=True)
        return self_test(options.folder, options.name, options.def_path, options.spares_unused, work)
    status, lines = run(options.folder, options.name, options.def_path, options.spares_unused)
    print("\n".join(lines))
    print(f"check_views: {sum(line.startswith('FAIL') for line in lines)} failed")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
