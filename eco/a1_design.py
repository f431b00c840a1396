"""Writes A1's design.json: the patched copy's description with its paths under that copy."""
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../scripts"))
from overflow_depth import DepthError, with_define  # noqa: E402

source, folder, level = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
# the bench reads its cases from the project's root unless told where they are
bench["plusargs"] = [f"{args} +cases={folder}/tests/cases" for args in bench["plusargs"]]
design["spec"] = "doc/plan.rst"
try:
    bench["defines"] = with_define(bench.get("defines"), level, design["spec"])
except DepthError as error:
    sys.exit(f"{level}: {error}")
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
