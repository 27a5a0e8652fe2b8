"""Print the RTL or bench file list of design.json, one path a word."""

import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
if sys.argv[1:] == ["rtl"]:
    print(" ".join(design["files"]))
elif sys.argv[1:] == ["bench"]:
    print(" ".join(design["bench"]["files"]))
else:
    sys.exit("usage: design_files.py rtl|bench")
