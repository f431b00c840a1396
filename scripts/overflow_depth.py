#!/usr/bin/env python3
"""Prints a level's read-to-overflow depth from the depth table of the specification.

    scripts/overflow_depth.py [--spec doc/plan.rst] LEVEL

Design descriptions take it through with_define(). Exit 1 when the table, the level or a row
cannot be read.
"""

import argparse
import pathlib
import re
import sys
import tempfile

DEFINE = "READ_TO_OVERFLOW"
HEADER = ("level", "depth")
LEVEL = re.compile(r"[a-z][a-z0-9_]*")
DEPTH = re.compile(r"[1-9][0-9]?")
BORDER = re.compile(r"=+( +=+)+")


class DepthError(Exception):
    pass


def columns(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def cells(line, spans):
    result = []
    for index, (start, end) in enumerate(spans):
        stop = spans[index + 1][0] if index + 1 < len(spans) else None
        result.append(line[start:stop].strip())
        if line[end:stop].strip() and index + 1 < len(spans):
            raise DepthError(f"text between columns: {line.strip()!r}")
    return result


def tables(lines):
    """Every simple table with a header of one line, as (line number, columns, header, body rows)."""
    found = []
    for top, border in enumerate(lines):
        border = border.rstrip()
        if not BORDER.fullmatch(border) or top + 2 >= len(lines) or lines[top + 2].rstrip() != border:
            continue
        bottom = next((index for index in range(top + 3, len(lines)) if lines[index].rstrip() == border), None)
        if bottom is None:
            continue
        body = [(index + 1, lines[index]) for index in range(top + 3, bottom)]
        found.append((top + 1, columns(border), lines[top + 1], body))
    return found


def depths(spec):
    path = pathlib.Path(spec)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise DepthError(f"cannot read the specification: {error}")
    chosen = []
    for start, spans, header, body in tables(lines):
        if len(spans) < 2:
            continue
        try:
            names = cells(header, spans)
        except DepthError:
            continue
        if tuple(names[:2]) == HEADER:
            chosen.append((start, spans, body))
    if not chosen:
        raise DepthError(f"{spec} has no table headed '{HEADER[0]}' and '{HEADER[1]}'")
    if len(chosen) > 1:
        places = ", ".join(str(start) for start, _, _ in chosen)
        raise DepthError(f"{spec} has {len(chosen)} tables headed '{HEADER[0]}' and '{HEADER[1]}' (lines {places})")
    start, spans, body = chosen[0]
    table = {}
    for number, line in body:
        try:
            row = cells(line, spans)
        except DepthError as error:
            raise DepthError(f"{spec}:{number}: unparsed row, {error}")
        level, depth = row[0], row[1]
        if not LEVEL.fullmatch(level) or not DEPTH.fullmatch(depth):
            raise DepthError(f"{spec}:{number}: unparsed row {line.strip()!r}")
        if level in table:
            raise DepthError(f"{spec}:{number}: {level} stands twice")
        table[level] = int(depth)
    if not table:
        raise DepthError(f"{spec}:{start}: the depth table has no rows")
    return table


def depth(level, spec="doc/plan.rst"):
    table = depths(spec)
    if level not in table:
        raise DepthError(f"{spec} gives no depth for {level} (it has {', '.join(sorted(table))})")
    return table[level]


def bench_define(level, spec="doc/plan.rst"):
    return f"{DEFINE}={depth(level, spec)}"


def with_define(defines, level, spec="doc/plan.rst"):
    """A bench's defines with the level's own depth in place of any earlier one."""
    kept = [name for name in defines or [] if name.split("=", 1)[0] != DEFINE]
    return kept + [bench_define(level, spec)]


GOOD = """\
text

===========  =====  ==========
level        depth  note
===========  =====  ==========
first_level  8      a note
second       9
===========  =====  ==========
"""

BAD = {
    "no table": GOOD.replace("depth", "edges"),
    "two tables": GOOD + "\n" + GOOD,
    "no rows": "\n".join(line for line in GOOD.splitlines() if not line.startswith(("first", "second"))),
    "depth not a number": GOOD.replace("second       9", "second       nine"),
    "depth zero": GOOD.replace("second       9", "second       0"),
    "continuation row": GOOD.replace("second       9\n", "second       9\n                    more\n"),
    "twice": GOOD.replace("second       9", "first_level  9"),
    "name too wide": GOOD.replace("first_level  8", "first_level_x8"),
}


def self_test():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        spec = pathlib.Path(folder) / "spec.rst"
        spec.write_text(GOOD)
        if depth("first_level", spec) != 8 or bench_define("second", spec) != f"{DEFINE}=9":
            failures.append("the good table read wrong")
        if with_define(["OTHER", f"{DEFINE}=8"], "second", spec) != ["OTHER", f"{DEFINE}=9"]:
            failures.append("an earlier depth was not replaced")
        try:
            depth("third", spec)
            failures.append("a missing level was read")
        except DepthError as error:
            print(f"expected: {error}")
        try:
            depth("first_level", pathlib.Path(folder) / "none.rst")
            failures.append("a missing file was read")
        except DepthError as error:
            print(f"expected: {error}")
        for name, text in BAD.items():
            spec.write_text(text)
            try:
                depth("first_level", spec)
                failures.append(f"{name}: read without an error")
            except DepthError as error:
                print(f"expected ({name}): {error}")
    for failure in failures:
        print(f"overflow_depth: self-test FAIL, {failure}", file=sys.stderr)
    if failures:
        return 1
    print(f"overflow_depth: self-test PASS, {len(BAD) + 2} bad inputs refused")
    return 0


def main():
    parser = argparse.ArgumentParser(description="prints a level's read-to-overflow depth")
    parser.add_argument("level", nargs="?")
    parser.add_argument("--spec", default="doc/plan.rst")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not options.level:
        parser.error("a level is needed")
    try:
        print(depth(options.level, options.spec))
    except DepthError as error:
        print(f"overflow_depth: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
