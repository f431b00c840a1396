"""Writes A1's design.json: the patched copy's description with its paths under that copy."""
import json
import sys

source, folder = sys.argv[1:]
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
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
