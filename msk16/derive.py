"""Makes trough_msk16's sources from a patched copy of A1's: the top module and its file take
the derivative's name, every instance of it follows, and design.json points into the copy."""
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../scripts"))
from overflow_depth import DepthError, with_define  # noqa: E402

source, folder, level = sys.argv[1:]
top_file = os.path.join(folder, "rtl", "trough_msk.sv")
new_top_file = os.path.join(folder, "rtl", "trough_msk16.sv")


def rename(path, pattern, replacement, count):
    text = open(path).read()
    text, found = re.subn(pattern, replacement, text, flags=re.M)
    if found != count:
        sys.exit(f"{path}: {found} matches of {pattern!r}, expected {count}")
    open(path, "w").write(text)


rename(top_file, r"\bmodule trough_msk\b", "module trough_msk16", 1)
os.rename(top_file, new_top_file)
for bench in ("tb/trough_msk_tb.sv", "tb/xcheck_tb.sv"):
    rename(os.path.join(folder, bench), r"^(\s*)trough_msk(\s+dut\b)", r"\1trough_msk16\2", 1)

design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


design["top"] = "trough_msk16"
files = ["rtl/trough_msk16.sv" if path == "rtl/trough_msk.sv" else path for path in design["files"]]
if files == design["files"]:
    sys.exit("design.json lists no rtl/trough_msk.sv")
design["files"] = [moved(path) for path in files]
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
design["flow"]["config"] = "msk16/config.mk"
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
