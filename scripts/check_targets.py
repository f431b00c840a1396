#!/usr/bin/env python3
"""usage: scripts/check_targets.py [--self-test] LAYOUT.def

WORK (scratch folder), UTIL_MIN, UTIL_MAX, TOP (the top module, trough_msk
unless given) and TOP_FILE (its source, rtl/TOP.sv unless given, relative to
the project) may come from the environment. The latency and line-cycle
figures are goals of the sign-off configuration and are judged there, not
here."""

import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
PLANNED_INSTANCES = 32000
START_UTILIZATION = 56.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.015
SIDES = [
    ("east", r"^(vid_|key_)|^(clk_pix|rst_pix_n)$"),
    ("north", r"^reg_|^(clk_ctl|rst_ctl_n)$"),
    ("south", r"^scan_|^(clk_core|rst_core_n)$"),
]
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_")


class CheckError(Exception):
    pass


def setting(name):
    if os.environ.get(name):
        return float(os.environ[name])
    text = open(os.path.join(ROOT, "flow", "config.mk")).read()
    match = re.search(r"^export\s+" + name + r"\s*\??=\s*([0-9.]+)", text, re.M)
    if not match:
        raise CheckError(f"{name} is set neither in the environment nor in flow/config.mk")
    return float(match.group(1))


def cell_sizes():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in MACROS]
    sizes = {}
    sites = {}
    for lef in lefs:
        if not os.path.isfile(lef):
            raise CheckError(f"missing LEF {lef} (is PDK_ROOT set?)")
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            block = re.search(r"\bCLASS\s+BLOCK\b", body)
            if size:
                sizes[name] = (float(size.group(1)) * float(size.group(2)), block is not None)
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text,
                                              re.S | re.M):
            sites[name] = (float(width), float(height))
    if not sizes or not sites:
        raise CheckError("no cell or site sizes in the LEF files")
    return sizes, sites


def section(text, name):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError("the DEF has no UNITS or rectangular DIEAREA")
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)",
                      text, re.M)
    if not rows:
        raise CheckError("the DEF has no rows")
    components = []
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)", entry, re.S)
        if not match:
            raise CheckError(f"unparsed component: {entry[:120]}")
        components.append(match.groups())
    pins = {}
    for entry in section(text, "PINS"):
        name = entry.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = (int(place.group(1)), int(place.group(2))) if place else None
    return {
        "dbu": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "rows": [(row[0],) + tuple(int(value) for value in row[1:]) for row in rows],
        "components": components,
        "pins": pins,
    }


def top_name():
    return os.environ.get("TOP") or "trough_msk"


def top_ports():
    top = top_name()
    path = os.path.join(ROOT, os.environ.get("TOP_FILE") or os.path.join("rtl", top + ".sv"))
    if not os.path.isfile(path):
        raise CheckError(f"no source {path} for the top {top}")
    text = open(path).read()
    head = re.search(r"module\s+" + re.escape(top) + r"\b.*?\)\s*\((.*?)\);", text, re.S)
    if not head:
        raise CheckError(f"no port list of module {top} in {path}")
    ports = {}
    for _, width, name in re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", head.group(1)):
        ports[name] = width
    return ports


def check_layout(layout, sizes, sites, util_min, util_max, lines):
    failures = 0
    dbu = layout["dbu"]
    square = float(dbu) * dbu

    # core from the rows, areas from the LEF views
    boxes = []
    for site, x, y, columns, rows in layout["rows"]:
        if site not in sites:
            raise CheckError(f"no LEF size for the site {site}")
        width, height = sites[site]
        boxes.append((x, y, x + round(columns * width * dbu), y + round(rows * height * dbu)))
    core_x0 = min(box[0] for box in boxes)
    core_y0 = min(box[1] for box in boxes)
    core_x1 = max(box[2] for box in boxes)
    core_y1 = max(box[3] for box in boxes)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / square

    macro_area = cell_area = spare_area = 0.0
    instances = spares = physical = macros = unplaced = 0
    for name, master, status in layout["components"]:
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        area, block = sizes[master]
        if status == "UNPLACED":
            unplaced += 1
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        instances += 1
        if block:
            macros += 1
            macro_area += area
        else:
            cell_area += area
            if name.startswith("spare_"):
                spares += 1
                spare_area += area
    if instances == 0 or core_area <= 0:
        raise CheckError("no placed instances or no core could be read")

    # utilization
    utilization = 100.0 * (macro_area + cell_area) / core_area
    lines.append(f"core {(core_x1 - core_x0) / dbu:.2f} x {(core_y1 - core_y0) / dbu:.2f} um, {core_area:.0f} um2")
    lines.append(f"areas um2: macros {macro_area:.0f}, cells {cell_area:.0f} (spares {spare_area:.0f})")
    verdict = "pass" if util_min <= utilization <= util_max else "FAIL"
    failures += verdict == "FAIL"
    lines.append(f"{verdict} utilization {utilization:.1f}% with {spares} spare cells counted, "
                 f"{utilization - START_UTILIZATION:+.1f} points from the {START_UTILIZATION:.0f}% start, "
                 f"band {util_min:.0f} to {util_max:.0f}%")

    # instance count, reported against the plan
    lines.append(f"pass instances {instances - unplaced} placed and {unplaced} not ({macros} macros, {physical} fill "
                 f"and decap cells not counted), {instances / PLANNED_INSTANCES:.2f} times the planned "
                 f"{PLANNED_INSTANCES}")

    # die aspect
    x0, y0, x1, y1 = layout["die"]
    aspect = (x1 - x0) / (y1 - y0) if y1 > y0 else 0.0
    verdict = "pass" if abs(aspect - ASPECT) <= ASPECT_TOLERANCE else "FAIL"
    failures += verdict == "FAIL"
    lines.append(f"{verdict} aspect: die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, {aspect:.3f}, "
                 f"target 3:2")

    # pin sides
    tolerance = 5 * dbu
    ports = top_ports()
    wrong = 0
    for port in sorted(ports):
        names = [name for name in layout["pins"] if name == port or name.startswith(port + "[")]
        if not names:
            lines.append(f"FAIL pins: port {port} has no pin in the layout")
            wrong += 1
            continue
        want = [side for side, pattern in SIDES if re.search(pattern, port)]
        if len(want) != 1:
            lines.append(f"FAIL pins: no side is planned for {port}")
            wrong += 1
            continue
        for name in names:
            place = layout["pins"][name]
            if place is None:
                lines.append(f"FAIL pins: {name} is not placed")
                wrong += 1
                continue
            x, y = place
            distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
            found = min(distances, key=distances.get)
            if distances[found] > tolerance:
                found = "inside"
            if found != want[0]:
                lines.append(f"FAIL pins: {name} at ({x / dbu:.2f}, {y / dbu:.2f}) is on the {found} edge, "
                             f"planned {want[0]}")
                wrong += 1
    extra = [name for name in layout["pins"] if re.sub(r"\[\d+\]$", "", name) not in ports]
    for name in extra:
        lines.append(f"FAIL pins: {name} is no port of {top_name()}")
        wrong += 1
    if wrong == 0:
        lines.append(f"pass pins: {len(layout['pins'])} signal pins on their planned edges")
    failures += wrong
    return failures


def check(def_path):
    lines = []
    failures = 0
    try:
        sizes, sites = cell_sizes()
        failures += check_layout(read_def(def_path), sizes, sites, setting("UTIL_MIN"), setting("UTIL_MAX"), lines)
    except (CheckError, OSError, ValueError, KeyError) as error:
        lines.append(f"FAIL cannot check: {error}")
        failures += 1
    return failures, lines


def self_test(def_path, work):
    status = 0

    # key_valid moved to the west edge must fail, where the layout itself has no pin fault
    text = open(def_path).read()
    pattern = re.compile(r"(-\s+key_valid\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.S)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)", text, re.M)
    moved, count = pattern.subn(lambda match: match.group(1) + str(int(die.group(1)) + 360) + match.group(3),
                                text, count=1)
    if not die or count != 1:
        print("self-test: key_valid has no placed pin to move")
        return 2
    bad_def = os.path.join(work, "moved_pin.def")
    open(bad_def, "w").write(moved)
    try:
        sizes, sites = cell_sizes()
        original, moved_lines = [], []
        check_layout(read_def(def_path), sizes, sites, 0, 100, original)
        check_layout(read_def(bad_def), sizes, sites, 0, 100, moved_lines)
    except (CheckError, OSError) as error:
        print(f"self-test: the layouts could not be read: {error}")
        return 2
    if any(line.startswith("FAIL pins") for line in original):
        print("self-test: the layout already fails on pins, so the moved pin proves nothing")
        return 2
    caught = [line for line in moved_lines if line.startswith("FAIL pins: key_valid")]
    print(f"self-test moved pin: {'fails, as it must' if caught else 'PASSED'}: {caught[:1]}")
    status |= 0 if caught else 1

    # a die 10% wider must fail the aspect check, where the layout itself has the planned aspect
    area = re.compile(r"^(DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*)(-?\d+)", re.M)
    widened, count = area.subn(lambda match: match.group(1) + str(int(int(match.group(2)) * 1.1)), text, count=1)
    if count != 1:
        print("self-test: the DEF has no rectangular DIEAREA to widen")
        return 2
    wide_def = os.path.join(work, "wide_die.def")
    open(wide_def, "w").write(widened)
    try:
        wide_lines = []
        check_layout(read_def(wide_def), sizes, sites, 0, 100, wide_lines)
    except (CheckError, OSError) as error:
        print(f"self-test: the widened layout could not be read: {error}")
        return 2
    if any(line.startswith("FAIL aspect") for line in original):
        print("self-test: the layout already fails on its aspect, so the wide die proves nothing")
        return 2
    caught = [line for line in wide_lines if line.startswith("FAIL aspect")]
    print(f"self-test wide die: {'fails, as it must' if caught else 'PASSED'}: {caught[:1]}")
    status |= 0 if caught else 1

    return status


def main(arguments):
    test = arguments[:1] == ["--self-test"]
    if test:
        arguments = arguments[1:]
    if len(arguments) != 1 or not os.path.isfile(arguments[0]):
        print(__doc__)
        return 2
    work = os.environ.get("WORK") or tempfile.mkdtemp(prefix="check_targets.")
    os.makedirs(work, exist_ok=True)
    if test:
        return self_test(arguments[0], work)
    failures, lines = check(arguments[0])
    print("\n".join(lines))
    print(f"check_targets: {failures} failed")
    if any(line.startswith("FAIL cannot check") for line in lines):
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
