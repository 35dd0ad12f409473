#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 6:
    sys.exit("usage: metal_design.py DESIGN_JSON OUTPUT COPY_DIR RELEASE_RUN METAL_RUN")
source, output, copy_dir, release_run, metal_run = sys.argv[1:6]
copied = ("rtl/", "model/", "tb/")


def moved(path):
    return f"{copy_dir}/{path}" if path.startswith(copied) else path


with open(source) as handle:
    design = json.load(handle)

design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]

# the metal run repeats the release run it replaces before its own cases
plusargs = bench["plusargs"]
if release_run not in plusargs:
    sys.exit(f"{release_run} is not a bench run of {source}")
if metal_run in plusargs:
    sys.exit(f"{metal_run} is already a bench run of {source}")
plusargs[plusargs.index(release_run)] = metal_run

# signoff takes twelve runs at most
if len(plusargs) > 12:
    sys.exit(f"{len(plusargs)} bench runs, at most 12")

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
