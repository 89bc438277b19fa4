#!/usr/bin/env python3
"""Lists the routing and via layers on which an ECO's changed nets differ
between the start and the final DEF, from the ECO's mapping report."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--mapping", required=True, help="spare_mapping.txt of the ECO")
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_layers: {message}")


try:
    mapping = open(args.mapping).read()
except OSError as error:
    fail(f"{args.mapping}: {error.strerror}")
if "nets without wires:" not in mapping:
    fail(f"{args.mapping}: no list of changed nets")
changed = {line.strip() for line in mapping.split("nets without wires:")[1].splitlines()[1:] if line.strip()}
if not changed:
    fail(f"{args.mapping}: the list of changed nets is empty")


# Wire segments and vias of the named nets, by layer
def shapes(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no NETS section")
    layers = {}
    found = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name not in changed:
            continue
        found.add(name)
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", match.group(2))[1:]:
            words = segment.split()
            layers.setdefault(words[0], set()).add((name, " ".join(words[1:])))
            for via in re.findall(r"\b(VIA\d+\w*)", segment):
                layers.setdefault(via, set()).add((name, segment.strip()))
    return layers, found


start, found_start = shapes(args.start)
final, found_final = shapes(args.final)
missing = changed - found_final
if missing:
    fail(f"{args.final}: changed nets not found: {sorted(missing)[:5]}")

print(f"{'layer':8} {'start':>7} {'final':>7}  changed nets' shapes")
differ = []
for layer in sorted(set(start) | set(final), key=lambda name: (name.startswith("VIA"), len(name), name)):
    before = start.get(layer, set())
    after = final.get(layer, set())
    same = before == after
    if not same:
        differ.append(layer)
    print(f"{layer:8} {len(before):7d} {len(after):7d}  {'same' if same else 'differ'}")
print(f"{len(changed)} changed nets ({len(changed - found_start)} new); layers that differ: {' '.join(differ) or 'none'}")
