#!/usr/bin/env python3
import json
import sys

if len(sys.argv) < 4:
    sys.exit("usage: eco_design.py DESIGN_JSON OUTPUT COPY_DIR [PLUSARGS ...]")
source, output, copy_dir = sys.argv[1:4]
extra_runs = sys.argv[4:]
copied = ("rtl/", "model/", "tb/")


def moved(path):
    return f"{copy_dir}/{path}" if path.startswith(copied) else path


with open(source) as handle:
    design = json.load(handle)

design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["plusargs"] += [run for run in extra_runs if run not in bench["plusargs"]]

# signoff takes twelve runs at most
if len(bench["plusargs"]) > 12:
    sys.exit(f"{len(bench['plusargs'])} bench runs, at most 12")

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
