#!/usr/bin/env python3
"""usage: base_layer_xor.py compare A0.gds A1.gds
       base_layer_xor.py mutate A0.gds KIND OUT.gds

TOP (top cell, trough_msk) and THREADS may come from the environment.
Exit 0 when every layer below Metal1 is the same in both files, 1 when one
differs, is missing or the top cell is missing, 2 when the check can't run."""

import os
import sys
import time

import klayout.db as db

# layer numbers from the kit's KLayout layer table; every datatype of a number is compared
BASE_LAYERS = {
    1: "Activ",
    3: "BiWind",
    5: "GatPoly",
    6: "Cont",
    7: "nSD",
    13: "BasPoly",
    14: "pSD",
    15: "NLDB",
    28: "SalBlock",
    31: "NWell",
    32: "nBuLay",
    33: "EmWind",
    35: "DeepCo",
    44: "ThickGateOx",
    45: "PLDB",
    46: "PWell",
    55: "EmPoly",
    70: "Varicap",
    90: "EmWind3",
    91: "EmWiHV3",
    92: "RedBuLay",
    101: "ColOpen",
    112: "NLDD",
    113: "PLDD",
    114: "NExt",
    115: "PExt",
    116: "NExtHV",
    117: "PExtHV",
    127: "INLDPWL",
    128: "PolyRes",
    131: "nBuLayCut",
    139: "ColWind",
    156: "EmWiHV",
    257: "isoNWell",
}

# device recognition layers, which the decks read below Metal1
BASE_MARKERS = {
    16: "DigiBnd",
    24: "RES",
    25: "SRAM",
    26: "TRANS",
    40: "Substrate",
    60: "DigiSub",
    99: "Recog",
}

# Metal1 and up, and layers that carry no device
UPPER_LAYERS = {
    8: "Metal1",
    9: "Passiv",
    10: "Metal2",
    19: "Via1",
    29: "Via2",
    30: "Metal3",
    36: "MIM",
    49: "Via3",
    50: "Metal4",
    63: "TEXT",
    66: "Via4",
    67: "Metal5",
    125: "TopVia1",
    126: "TopMetal1",
    129: "Vmim",
    133: "TopVia2",
    134: "TopMetal2",
    148: "NoRCX",
    160: "NoMetFiller",
    189: "prBoundary",
}


class CheckError(Exception):
    pass


def read(path, top_name):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path} is missing or empty")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    return layout, top


def layer_name(layer, datatype):
    name = BASE_LAYERS.get(layer) or BASE_MARKERS.get(layer) or UPPER_LAYERS.get(layer) or "?"
    return f"{name} {layer}/{datatype}"


def flat_texts(layout, top, index):
    found = set()
    cells = [top] + [layout.cell(child) for child in top.called_cells()]
    if not any(True for cell in cells for _ in cell.shapes(index).each(db.Shapes.STexts)):
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def used_layers(layout, top, store):
    # layers with at least one shape under the top cell; the regions and texts of base layers
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if top.begin_shapes_rec(index).at_end():
            continue
        if info.layer in BASE_LAYERS or info.layer in BASE_MARKERS:
            used[key] = (db.Region(top.begin_shapes_rec(index), store), flat_texts(layout, top, index))
        else:
            used[key] = None
    return used


def compare(path_a, path_b, top_name, threads):
    start = time.time()
    layout_a, top_a = read(path_a, top_name)
    layout_b, top_b = read(path_b, top_name)
    missing = [path for path, top in ((path_a, top_a), (path_b, top_b)) if top is None]
    if missing:
        for path in missing:
            print(f"FAIL top cell {top_name} is not in {path}")
        return 1
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CheckError(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
    print(f"read in {time.time() - start:.1f} s, die {top_a.dbbox()} um, {threads} threads")

    store = db.DeepShapeStore()
    store.threads = threads
    used_a = used_layers(layout_a, top_a, store)
    used_b = used_layers(layout_b, top_b, store)
    numbers = sorted(set(used_a) | set(used_b))
    unknown = [key for key in numbers
               if key[0] not in BASE_LAYERS and key[0] not in BASE_MARKERS and key[0] not in UPPER_LAYERS]
    if unknown:
        raise CheckError("layers in neither the base nor the upper list: "
                         + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    base = [key for key in numbers if key[0] in BASE_LAYERS or key[0] in BASE_MARKERS]
    upper = [key for key in numbers if key[0] in UPPER_LAYERS]
    if not base:
        raise CheckError("no layer below Metal1 in either file")

    empty = (db.Region(), set())
    failures = 0
    print(f"{'layer':<22} {'shapes A0':>11} {'shapes A1':>11} {'XOR count':>10} {'XOR um2':>12}  result")
    for key in base:
        layer_start = time.time()
        region_a, texts_a = used_a.get(key, empty)
        region_b, texts_b = used_b.get(key, empty)
        difference = region_a ^ region_b
        count = difference.count() + len(texts_a ^ texts_b)
        area = difference.area() * layout_a.dbu * layout_a.dbu
        shapes_a = region_a.count() + len(texts_a)
        shapes_b = region_b.count() + len(texts_b)
        if key not in used_a or key not in used_b:
            result = "FAIL only in " + ("A0" if key in used_a else "A1")
        elif count:
            result = "FAIL"
        else:
            result = "same"
        failures += result != "same"
        print(f"{layer_name(*key):<22} {shapes_a:>11} {shapes_b:>11} {count:>10} {area:>12.4f}  {result}"
              f" ({time.time() - layer_start:.1f} s)")

    print("not compared, Metal1 and up: " + ", ".join(layer_name(*key) for key in upper))
    print(f"base layers compared: {len(base)}, failed: {failures}, {time.time() - start:.1f} s")
    return 1 if failures else 0


# test copies: each mutation changes exactly one flat shape of the top cell's layout
def mutate(path, kind, out, top_name):
    layout, top = read(path, top_name)
    if top is None:
        raise CheckError(f"top cell {top_name} is not in {path}")
    # 0.4 x 0.3 um in the margin between die and core, where no device is drawn
    corner = top.bbox().p1
    spot = db.Box(corner.x + 2000, corner.y + 2000, corner.x + 2400, corner.y + 2300)

    if kind == "extra_activ":
        top.shapes(layout.layer(1, 0)).insert(spot)
    elif kind == "activ_fill":
        top.shapes(layout.layer(1, 22)).insert(spot)
    elif kind == "metal_only":
        top.shapes(layout.layer(10, 0)).insert(spot)
        top.shapes(layout.layer(19, 0)).insert(db.Box(spot.left, spot.bottom, spot.left + 190, spot.bottom + 190))
    elif kind == "missing_cont":
        remove_contact(layout, top)
    elif kind == "no_top":
        top.name = top_name + "_renamed"
    else:
        raise CheckError(f"unknown mutation {kind}")
    layout.write(out)


def remove_contact(layout, top):
    # a contact away from the rails and drawn once, so that no neighbour covers it; the cell is
    # copied for one instance only
    contact = layout.layer(6, 0)
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("sg13g2_") or instance.is_regular_array():
            continue
        outline = cell.bbox()
        boxes = [shape.box for shape in cell.shapes(contact).each() if shape.is_box()]
        inner = [item for item in boxes
                 if boxes.count(item) == 1 and item.bottom > outline.bottom + 500 and item.top < outline.top - 500]
        if not inner:
            continue
        copy = layout.cell(layout.add_cell(cell.name + "_one_contact_less"))
        copy.copy_tree(cell)
        for shape in copy.shapes(contact).each():
            if shape.is_box() and shape.box == inner[0]:
                copy.shapes(contact).erase(shape)
                break
        instance.cell_index = copy.cell_index()
        print(f"removed contact {inner[0]} from one {cell.name} at {instance.trans}")
        return
    raise CheckError("no standard cell instance with an inner contact found")


def main():
    top_name = os.environ.get("TOP", "trough_msk")
    threads = int(os.environ.get("THREADS") or os.cpu_count() or 1)
    arguments = sys.argv[1:]
    try:
        if len(arguments) == 3 and arguments[0] == "compare":
            return compare(arguments[1], arguments[2], top_name, threads)
        if len(arguments) == 4 and arguments[0] == "mutate":
            mutate(arguments[1], arguments[2], arguments[3], top_name)
            return 0
        print(__doc__, file=sys.stderr)
        return 2
    except CheckError as error:
        print(f"base_layer_xor: {error}")
        return 2
    except Exception as error:
        print(f"base_layer_xor: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
