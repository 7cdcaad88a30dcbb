#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_json.py   Design description of the release 1.2 ECO configuration
# ------------------------------------------------------------------------------
# Usage: design_json.py DESIGN_JSON SOURCE_DIR RUN... > OUT
# Writes a copy of the block's design description whose RTL, model and
# testbench files are the patched copies under SOURCE_DIR (the build folder's
# copy of rtl/, model/ and tb/ with the patches of eco/ applied), and whose
# bench runs are the released ones followed by each RUN. The file is
# generated at build time and never committed.

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: design_json.py DESIGN_JSON SOURCE_DIR RUN...")
    design_path, source = sys.argv[1], sys.argv[2].rstrip("/")
    runs = sys.argv[3:]
    with open(design_path) as handle:
        design = json.load(handle)

    def moved(path):
        for folder in ("rtl", "model", "tb"):
            if path == folder or path.startswith(folder + "/"):
                return f"{source}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    for run in runs:
        plusarg = f"+test={run}"
        if plusarg in bench["plusargs"]:
            sys.exit(f"design_json.py: run {run} is already in the bench")
        bench["plusargs"].append(plusarg)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
