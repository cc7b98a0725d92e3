#!/usr/bin/env python3
"""Writes the B stepping's design file: the A design file with its sources in the patched copy."""
import json
import sys

design_path, tree = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))

design["files"] = [f"{tree}/{path}" for path in design["files"]]
design["inc"] = [f"{tree}/{path}" for path in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{tree}/{path}" for path in bench["files"]]
bench["inc"] = [f"{tree}/{path}" for path in bench["inc"]]
bench["data"] = [f"{tree}/{path}" for path in bench["data"]]

# The bench reads its cases from the folder that +cases names
bench["plusargs"] = [f"{args} +cases={tree}/tests/cases/" for args in bench["plusargs"]]
design["spec"] = f"{tree}/{design['spec']}"
design["model"] = f"{tree}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
print()
