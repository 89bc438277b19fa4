#!/usr/bin/env python3
"""Wiring between the DEFs of an ECO: the routed nets of a held-wire route
into the DEF it started from (--routed), or an earlier DEF's wiring into a
repaired one for every net that did not change (--wired, --changed)."""

import argparse
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"eco_splice_def: no {name} section")
    return start.end(), end.start()


def net_blocks(body):
    """Each net as (name, header, routing): header ends before '+ ROUTED'."""
    blocks = []
    for block in re.split(r"(?<= ;)\n(?=    - )", body.strip("\n")):
        match = re.match(r"    - (\S+)", block)
        if not match:
            sys.exit(f"eco_splice_def: unreadable net entry: {block[:80]}")
        cut = block.find("\n      + ROUTED")
        if cut < 0:
            header, routing = block[: -len(" ;")], ""
        else:
            header, routing = block[:cut], block[cut:][: -len(" ;")]
        blocks.append((match.group(1), header, routing))
    return blocks


def connections(header):
    """A net's pins, in any order, and the rest of its entry."""
    text = " ".join(header.split())
    pins = re.findall(r"\( \S+ \S+ \)", text)
    return sorted(pins), re.sub(r"\( \S+ \S+ \)", "", text).split()


def components(text, flavour):
    """Each cell's footprint, place and orientation; flavours of one layout match."""
    start, end = section(text, "COMPONENTS")
    found = {}
    for entry in text[start:end].split(" ;\n"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            found[name] = (re.sub(flavour, "", master), x, y, orient)
    return found


def vias(text):
    start, end = section(text, "VIAS")
    found = {}
    for line in text[start:end].splitlines():
        match = re.match(r"    - (\S+)", line)
        if match:
            found[match.group(1)] = line
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF whose cells and nets are kept")
    parser.add_argument("--routed", help="DEF of the ECO route: its routed nets are taken")
    parser.add_argument("--wired", help="earlier DEF whose wiring every net but the changed ones takes")
    parser.add_argument("--changed", help="with --wired, the nets to leave unwired, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="list of the nets whose wiring was taken")
    parser.add_argument("--flavour", default=r"_ASAP7_75t_(L|SL|R)$",
                        help="end of a cell name that tells threshold flavours of one layout apart")
    args = parser.parse_args()
    if bool(args.routed) == bool(args.wired) or bool(args.wired) != bool(args.changed):
        parser.error("give either --routed, or --wired with --changed")

    placed = open(args.placed).read()
    source = open(args.routed or args.wired).read()

    # After a route the cells stand as before. Repair adds and moves cells,
    # so the earlier DEF's placement differs there.
    if args.routed:
        for name in ("COMPONENTS", "PINS"):
            a, b = section(placed, name)
            c, d = section(source, name)
            if placed[a:b] != source[c:d]:
                sys.exit(f"eco_splice_def: {name} differ between the two DEFs")

    # vias that the route made
    placed_vias = vias(placed)
    new_vias = []
    for name, line in vias(source).items():
        if name not in placed_vias:
            new_vias.append(line)
        elif placed_vias[name] != line:
            sys.exit(f"eco_splice_def: via {name} differs between the two DEFs")

    start, end = section(source, "NETS")
    source_blocks = net_blocks(source[start:end])
    wiring = {name: (header, routing) for name, header, routing in source_blocks if routing}
    changed = set()
    if args.changed:
        changed = set(open(args.changed).read().split())
        # a net keeps its wires only where its cells stand as they did
        before = components(source, args.flavour)
        after = components(placed, args.flavour)
        moved = {name for name, place in after.items() if before.get(name, place) != place}

    start, end = section(placed, "NETS")
    blocks = net_blocks(placed[start:end])
    if args.routed and [block[0] for block in blocks] != [block[0] for block in source_blocks]:
        sys.exit("eco_splice_def: the two DEFs have different nets")
    out = []
    taken = []
    for name, header, routing in blocks:
        if args.wired:
            routing = ""
            if name in changed:
                out.append(header + " ;")
                continue
        if name in wiring:
            pins = connections(header)[0]
            if connections(wiring[name][0])[0] != pins:
                sys.exit(f"eco_splice_def: net {name} has other pins in {args.routed or args.wired}")
            if args.wired:
                cells = {pin.split()[1] for pin in pins} & moved
                if cells:
                    sys.exit(f"eco_splice_def: net {name} is not listed as changed, but {sorted(cells)[0]} changed place or layout")
            routing = wiring.pop(name)[1]
            taken.append(name)
        out.append(header + routing + " ;")
    if args.routed and wiring:
        sys.exit(f"eco_splice_def: {len(wiring)} routed nets missing from the placed DEF, such as {next(iter(wiring))}")

    text = placed[:start] + "\n".join(out) + "\n" + placed[end:]
    if new_vias:
        a, b = section(text, "VIAS")
        count = len(placed_vias) + len(new_vias)
        head = text[:a].rsplit("VIAS", 1)[0]
        text = head + f"VIAS {count} ;\n" + text[a:b] + "\n".join(new_vias) + "\n" + text[b:]
    with open(args.out, "w") as handle:
        handle.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(taken) + "\n")
    print(f"eco_splice_def: wiring of {len(taken)} nets taken, {len(new_vias)} vias added")


if __name__ == "__main__":
    main()
