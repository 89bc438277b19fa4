#!/usr/bin/env python3
"""Checks on the spare cells of a routed level."""

import math
import re
import sys

# What the 16-bit record sequence number of release 1.1 needs, within
# NEAR_UM of the snapshot controller: D = ~reset & (q ^ carry), with
# carry[0] = enable and carry[i+1] = carry[i] & q[i].
NEAR_UM = 50.0
NEEDED = [
    ("registers", {"register"}, 16, "the sixteen bits"),
    ("XOR/XNOR", {"xor"}, 16, "one sum bit of the incrementer each"),
    ("NAND/NOR/AOI/OAI", {"nand", "nor", "aoi", "oai"}, 32,
     "15 carry gates, 16 reset gates (the scan flop has no reset) and the enable"),
    ("selects (AO22)", {"select"}, 16, "the field into bits 127:112 of the header beat"),
    ("buffers", {"buffer"}, 4, "hold buffers on the new flops' short paths"),
]

KINDS = {"register", "xor", "nand", "nor", "aoi", "oai", "select", "inverter", "buffer", "tie", "other"}
NUMBER = r"[-0-9.]+"


def fail(message):
    print(f"FAIL cannot check: {message}")
    sys.exit(1)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    report = {"kinds": {}, "spares": [], "controller": None, "problems": {}, "total": None}
    patterns = [
        (r"spare cells of (\S+) in (\S+)$", "header"),
        (r"kind\s+cells\s+area um2$", None),
        (rf"(\w+)\s+(\d+)\s+({NUMBER})$", "kind"),
        (r"standard cells .*$", None),
        (r"(spares not fixed|inputs not on a spare tie net|outputs connected): (\d+)\b.*$", "problem"),
        (rf"controller u_snapshot_ctrl (\d+) cells box ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$", "controller"),
        (r"name\s+cell\s+kind\s+x um\s+y um$", None),
        (rf"(spare_\S+)\s+(\S+)\s+(\w+)\s+({NUMBER})\s+({NUMBER})$", "spare"),
    ]
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        for pattern, what in patterns:
            match = re.match(pattern, line)
            if match:
                break
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
        if what == "header":
            report["level"] = match.group(1)
        elif what == "kind":
            if match.group(1) == "all":
                report["total"] = int(match.group(2))
            elif match.group(1) in KINDS:
                report["kinds"][match.group(1)] = int(match.group(2))
            else:
                fail(f"{path}:{number}: unknown kind {match.group(1)}")
        elif what == "problem":
            report["problems"][match.group(1)] = int(match.group(2))
        elif what == "controller":
            report["controller"] = [float(value) for value in match.groups()[1:]]
        elif what == "spare":
            name, cell, kind, x, y = match.groups()
            if kind not in KINDS:
                fail(f"{path}:{number}: unknown kind {kind}")
            report["spares"].append((name, cell, kind, float(x), float(y)))
    if "level" not in report:
        fail(f"{path}: no header line")
    return report


def check_report(path):
    report = read_report(path)
    failures = 0
    if len(report["problems"]) != 3:
        fail(f"{path}: {len(report['problems'])} of the 3 wiring lines")
    for name, count in report["problems"].items():
        ok = count == 0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {report['level']}: {name}: {count}")
    listed = len(report["spares"])
    ok = listed > 0 and report["total"] == listed == sum(report["kinds"].values())
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {report['level']}: {listed} spares listed, {report['total']} counted by kind")
    missing = [kind for kind in ("register", "xor", "nand", "nor", "aoi", "oai", "select", "inverter", "buffer", "tie")
               if report["kinds"].get(kind, 0) == 0]
    failures += bool(missing)
    print(f"{'FAIL' if missing else 'PASS'} {report['level']}: every kind present {' '.join(missing)}")
    return failures


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path}: no COMPONENTS section")
    spares = {}
    for entry in match.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if name.startswith("spare_"):
            spares[name] = " ".join(words[2:])
    return spares


def check_kept(placed_path, routed_path):
    placed = read_components(placed_path)
    routed = read_components(routed_path)
    if not placed:
        fail(f"{placed_path}: no spares placed")
    gone = sorted(set(placed) - set(routed))
    changed = sorted(name for name in placed if name in routed and routed[name] != placed[name])
    added = sorted(set(routed) - set(placed))
    ok = not gone and not changed and not added
    print(f"{'PASS' if ok else 'FAIL'} kept: {len(placed)} spares placed, {len(routed)} routed, "
          f"{len(gone)} gone {gone[:3]}, {len(changed)} changed {changed[:3]}, {len(added)} added {added[:3]}")
    registers = sum(1 for value in routed.values() if value.startswith("SDF"))
    print(f"     {registers} of the routed spares are flops")
    return 0 if ok else 1


# Distance from a spare's centre to the bounding box of the controller's
# placed cells, zero inside it.
def distance(x, y, box):
    x1, y1, x2, y2 = box
    dx = max(x1 - x, 0.0, x - x2)
    dy = max(y1 - y, 0.0, y - y2)
    return math.hypot(dx, dy)


def check_near(path):
    report = read_report(path)
    if report["controller"] is None:
        fail(f"{path}: no controller line")
    box = report["controller"]
    near = [spare for spare in report["spares"] if distance(spare[3], spare[4], box) <= NEAR_UM]
    print(f"controller box {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um, "
          f"{len(near)} of {len(report['spares'])} spares within {NEAR_UM:.0f} um")
    print(f"{'kind':18} {'needed':>6} {'near':>6}  reason")
    failures = 0
    for label, kinds, needed, reason in NEEDED:
        have = sum(1 for spare in near if spare[2] in kinds)
        failures += have < needed
        print(f"{label:18} {needed:6d} {have:6d}  {reason}")
    if failures:
        print(f"FAIL near u_snapshot_ctrl: {failures} kinds short of the last change's need")
    else:
        print("PASS near u_snapshot_ctrl: the last change fits the spares within "
              f"{NEAR_UM:.0f} um")
    return 1 if failures else 0


USAGE = "usage: spare_check.py report REPORT | kept PLACED_DEF ROUTED_DEF | near REPORT"


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("report", "kept", "near"):
        print(USAGE)
        sys.exit(2)
    mode = sys.argv[1]
    if mode == "report":
        failures = check_report(sys.argv[2])
    elif mode == "kept":
        if len(sys.argv) != 4:
            print(USAGE)
            sys.exit(2)
        failures = check_kept(sys.argv[2], sys.argv[3])
    else:
        failures = check_near(sys.argv[2])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
