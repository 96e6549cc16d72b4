"""Writes the design file of a patched copy: every RTL and bench path moved under the copy's folder, and the
bench runs that the release adds: drop_irq and drop_resets (release 1.1), and those named after the folder."""
import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [folder if path == "." else moved(path) for path in design["bench"]["inc"]]
for run in ["drop_irq", "drop_resets"] + sys.argv[3:]:
    if f"+test={run}" not in design["bench"]["plusargs"]:
        design["bench"]["plusargs"].append(f"+test={run}")
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
