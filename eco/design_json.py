#!/usr/bin/env python3
# ============================================================================
# design_json.py : design file of revision C, pointing at the patched copy
# ============================================================================
import json
import sys

source = sys.argv[1].rstrip("/")
with open("design.json") as handle:
    design = json.load(handle)


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

design = {"generated": "by eco/design_json.py from design.json, for the patched copy", **design}

json.dump(design, sys.stdout, indent=2)
print()
