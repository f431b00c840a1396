#!/usr/bin/env python3
"""Runs and file lists of the random-start check, and the bad inputs of its self-test."""

import argparse
import json
import os
import pathlib
import re
import shutil
import sys

# case file layout of trough_msk_tb: header words and operation codes
PROGRAM_BASE_WORD = 0
PROGRAM_LENGTH_WORD = 5
OPERATION_READ = 2
OPERATION_MASK = 3


class PlanError(Exception):
    pass


def load(design_path):
    try:
        design = json.loads(pathlib.Path(design_path).read_text())
        bench = design["bench"]
        for key in ("top", "files", "plusargs"):
            bench[key]
        design["top"]
        design["files"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PlanError(f"{design_path} is not a design description with a bench: {error}")
    if not bench["plusargs"]:
        raise PlanError(f"{design_path} lists no bench runs")
    return design


def resolve(root, path):
    return pathlib.Path(path) if os.path.isabs(path) else pathlib.Path(root) / path


def bench_top_file(design, root):
    pattern = re.compile(r"^\s*module\s+" + re.escape(design["bench"]["top"]) + r"\b", re.M)
    for path in design["bench"]["files"]:
        if pattern.search(resolve(root, path).read_text()):
            return resolve(root, path)
    raise PlanError(f"no bench file holds module {design['bench']['top']}")


def model_files(design, root):
    """Every file of the bench's models folders, and the kit's model of each macro that has none there."""
    folders = []
    for path in design["bench"]["files"]:
        folder = resolve(root, path).parent / "models"
        if folder.is_dir() and folder not in folders:
            folders.append(folder)
    models = []
    for folder in folders:
        models += sorted(path for path in folder.iterdir() if path.suffix in (".sv", ".v"))
    own = {path.stem for path in models}
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    for macro in design.get("macros") or []:
        if macro not in own:
            models.append(kit / f"{macro}.v")
    models += [kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in models:
        if not path.is_file():
            raise PlanError(f"model {path} is missing")
    return models


def file_list(design, root, bench_file=None):
    lines = ["+define+FUNCTIONAL"]
    for name in (design.get("defines") or []) + (design["bench"].get("defines") or []):
        lines.append(f"+define+{name}")
    for folder in (design.get("inc") or []) + (design["bench"].get("inc") or []):
        lines.append(f"+incdir+{resolve(root, folder)}")
    top_file = bench_top_file(design, root)
    sources = model_files(design, root)
    sources += [resolve(root, path) for path in design["files"]]
    for path in design["bench"]["files"]:
        path = resolve(root, path)
        sources.append(pathlib.Path(bench_file) if bench_file and path == top_file else path)
    for path in sources:
        if not path.is_file():
            raise PlanError(f"source {path} is missing")
        lines.append(str(path.resolve()))
    return lines


def data_copies(design, root, copy_root):
    copies = {}
    for folder in design["bench"].get("data") or []:
        source = resolve(root, folder).resolve()
        relative = folder if not os.path.isabs(folder) else folder.lstrip("/")
        copies[str(source)] = pathlib.Path(copy_root) / relative
    return copies


def runs(design, copies=None):
    """Name and plusargs of each run, with +period_ns of the first clock last."""
    clocks = design.get("clocks") or []
    period = clocks[0]["period_ns"] if clocks else None
    result = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if copies:
            for source, copy in copies.items():
                words = [word.replace(source, str(copy)) for word in words]
        name = ",".join(word.lstrip("+") for word in words if "/" not in word) or "default"
        if period is not None:
            words.append(f"+period_ns={period}")
        result.append((name, words))
    return result


def plan(options):
    design = load(options.design)
    pathlib.Path(options.list).write_text("\n".join(file_list(design, options.root, options.bench_file)) + "\n")
    copies = data_copies(design, options.root, options.data_copy) if options.data_copy else None
    for name, words in runs(design, copies):
        print("\t".join([name, design["bench"]["top"], design["top"]] + words))


def break_case(options):
    """Copies the data folders and flips bit 0 of the first read in the run's case that checks it."""
    design = load(options.design)
    copies = data_copies(design, options.root, options.out)
    for source, copy in copies.items():
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(source, copy)
    named = dict(runs(design))
    if options.name not in named:
        raise PlanError(f"no run named {options.name}")
    tests = [word.split("=", 1)[1] for word in named[options.name] if word.startswith("+test=")]
    if not tests:
        raise PlanError(f"run {options.name} has no +test=")
    cases = [copy / f"{tests[0]}.hex" for copy in copies.values() if (copy / f"{tests[0]}.hex").is_file()]
    if not cases:
        raise PlanError(f"no case file {tests[0]}.hex in the data folders")

    lines = cases[0].read_text().split("\n")
    words = {}
    address = 0
    for number, line in enumerate(lines):
        line = line.strip()
        if line.startswith("@"):
            address = int(line[1:], 16)
        elif line and not line.startswith("//"):
            words[address] = (number, int(line, 16))
            address += 1
    base = words[PROGRAM_BASE_WORD][1]
    length = words[PROGRAM_LENGTH_WORD][1]
    mask = 0xFFFFFFFF
    for address in range(base, base + length):
        number, word = words[address]
        code = word >> 56
        if code == OPERATION_MASK:
            mask = word & 0xFFFFFFFF
        elif code == OPERATION_READ:
            if mask & 1:
                lines[number] = f"{word ^ 1:016x}"
                cases[0].write_text("\n".join(lines))
                print(f"{cases[0]}: expected data of the read at word 0x{address:x} changed from "
                      f"0x{word & 0xFFFFFFFF:08x} to 0x{(word ^ 1) & 0xFFFFFFFF:08x}")
                return
            mask = 0xFFFFFFFF
    raise PlanError(f"{cases[0]} has no read that checks bit 0")


def break_bench(options):
    """A copy of the bench whose reset pins are low from time zero, as the released bench had them."""
    design = load(options.design)
    source = bench_top_file(design, options.root)
    text = source.read_text()
    ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
    for port in ports:
        pattern = re.compile(r"^(\s*" + re.escape(port) + r"\s*=\s*)1'b1;", re.M)
        text, count = pattern.subn(r"\g<1>1'b0;", text, count=1)
        if count != 1:
            raise PlanError(f"{source} never sets {port} to 1")
    pathlib.Path(options.out).write_text(text)
    print(f"{options.out}: {source} with {', '.join(ports)} low from time zero")


def show_bench_file(options):
    print(bench_top_file(load(options.design), options.root))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plan", help="write the file list and print the runs")
    command.add_argument("design")
    command.add_argument("root")
    command.add_argument("list")
    command.add_argument("--bench-file", help="compiled in place of the bench top's file")
    command.add_argument("--data-copy", help="plusargs name the data folders' copies under this folder")
    command.set_defaults(action=plan)
    command = commands.add_parser("break-case", help="data folders with one expected value changed")
    command.add_argument("design")
    command.add_argument("root")
    command.add_argument("name")
    command.add_argument("out")
    command.set_defaults(action=break_case)
    command = commands.add_parser("break-bench", help="the bench with its resets low from time zero")
    command.add_argument("design")
    command.add_argument("root")
    command.add_argument("out")
    command.set_defaults(action=break_bench)
    command = commands.add_parser("bench-file", help="print the file that holds the bench top")
    command.add_argument("design")
    command.add_argument("root")
    command.set_defaults(action=show_bench_file)
    options = parser.parse_args()
    try:
        options.action(options)
    except (PlanError, OSError, ValueError, KeyError) as error:
        print(f"random_start: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
