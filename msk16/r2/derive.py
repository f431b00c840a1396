"""Points a copy of one level's design description at the next level's patched sources, with
the next level's own read-to-overflow depth."""
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from overflow_depth import DepthError, with_define  # noqa: E402

source, old_folder, new_folder, level = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    if not path.startswith(old_folder + "/"):
        sys.exit(f"{path} lies outside {old_folder}")
    return new_folder + path[len(old_folder):]


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [args.replace(f"+cases={old_folder}/", f"+cases={new_folder}/") for args in bench["plusargs"]]
if any(new_folder not in args for args in bench["plusargs"]):
    sys.exit("a bench run reads its cases from outside the copy")
design["model"] = moved(design["model"])
try:
    bench["defines"] = with_define(bench.get("defines"), level, design["spec"])
except DepthError as error:
    sys.exit(f"{level}: {error}")
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
