#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of a level's ECO
# ============================================================================
"""Writes the design description of an ECO: the frozen level's, with every
RTL file taken from the patched copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the frozen level's design description")
    parser.add_argument("rtl_copy", help="folder of the patched RTL copy")
    parser.add_argument("output", help="design description to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            sys.exit(f"eco_design: {path} lies outside rtl/")
        copy = os.path.join(args.rtl_copy, path[len("rtl/"):])
        if not os.path.isfile(copy):
            sys.exit(f"eco_design: {copy} is missing from the patched copy")
        files.append(copy)
    design["files"] = files

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {args.output} with {len(files)} files from {args.rtl_copy}")


if __name__ == "__main__":
    main()
