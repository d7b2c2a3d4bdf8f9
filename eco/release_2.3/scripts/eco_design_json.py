#!/usr/bin/env python3
# ==============================================================================
# eco_design_json.py: design description of a patched copy, for its sign-off
# ==============================================================================
# The patched copy of the sources keeps the repository's layout, so its
# design.json names files relative to the copy. The sign-off runs from the
# project's root, so this writes the same description with the copy's folder in
# front of every file and folder that the copy holds; the documents, flow
# settings and constraints that the copy does not hold keep their own paths.
# Every path of the result must exist, or the script fails.

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="design.json of a patched copy, with paths from the project root")
    parser.add_argument("design_json", help="the copy's design.json")
    parser.add_argument("copy", help="the copy's folder, relative to the project root")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design_json))
    missing = []

    def place(path):
        copied = os.path.join(arguments.copy, path)
        chosen = copied if os.path.exists(copied) else path
        if not os.path.exists(chosen):
            missing.append(path)
        return chosen

    design["files"] = [place(path) for path in design["files"]]
    design["inc"] = [place(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [place(path) for path in bench["files"]]
    bench["inc"] = [place(path) for path in bench["inc"]]
    bench["data"] = [place(path) for path in bench["data"]]
    design["spec"] = place(design["spec"])
    design["model"] = place(design["model"])
    design["flow"]["config"] = place(design["flow"]["config"])
    design["flow"]["sdc"] = [place(path) for path in design["flow"]["sdc"]]
    if missing:
        print(f"eco_design_json: FAIL  missing {', '.join(missing)}")
        return 1
    with open(arguments.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    print(f"eco_design_json: wrote {arguments.output} with {len(design['files'])} RTL files from {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
