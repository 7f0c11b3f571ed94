#!/usr/bin/env python3
import json
import sys

source, output = sys.argv[1], sys.argv[2]

with open(f"{source}/design.json") as file:
    design = json.load(file)

design["files"] = [f"{source}/{path}" for path in design["files"]]
design["inc"] = [f"{source}/{path}" for path in design["inc"]]
design["model"] = f"{source}/{design['model']}"

# the bench runs from the project's root, so it is pointed at the patched cases
bench = design["bench"]
bench["files"] = [f"{source}/{path}" for path in bench["files"]]
bench["inc"] = [f"{source}/{path}" for path in bench["inc"]]
bench["data"] = [f"{source}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{arguments} +cases={source}/tests/cases" for arguments in bench["plusargs"]]

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
