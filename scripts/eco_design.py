import json
import sys
from pathlib import Path

# the patched copy's design.json names the copy's sources, seen from the project root
source = Path(sys.argv[1])
design_path = source / "design.json"
design = json.loads(design_path.read_text())
copied = ("rtl/", "tb/", "model/")


def moved(path):
    if path.startswith(copied):
        return str(source / path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not Path(path).is_file():
        sys.exit(f"eco_design: {path} does not exist")
design_path.write_text(json.dumps(design, indent=2) + "\n")
