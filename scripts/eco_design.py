#!/usr/bin/env python3
"""Writes the design file of an ECO: design.json with its RTL and bench taken
from the patched copy, and plusargs added to every bench run."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--plusargs", default="", help="added to every bench run")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def patched(path):
    if not path.startswith(("rtl/", "tb/", "tests/")):
        return path
    copy = os.path.join(args.source, path)
    if not os.path.isfile(copy):
        sys.exit(f"eco_design: {copy} is missing from the patched copy")
    return copy


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
if args.plusargs:
    design["bench"]["plusargs"] = [f"{run} {args.plusargs}" for run in design["bench"]["plusargs"]]

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco_design: {args.out}, {len(design['files'])} files from {args.source}")
