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

# Share of the spares in the standard-cell area, spares included, in percent
SHARE_RANGE = (1.0, 2.0)

KINDS = {"register", "xor", "nand", "nor", "aoi", "oai", "select", "inverter", "buffer", "tie", "other"}
NUMBER = r"[-0-9.]+"
PROBLEMS = (
    "spares not fixed",
    "inputs not on a spare tie net",
    "outputs connected",
    "inputs of used spares left on a tie net or open",
)
STATES = ("free", "used", "half")


def fail(message):
    print(f"FAIL cannot check: {message}")
    sys.exit(1)


# The report is read section by section, each opened by its header line,
# and every section must be there. The near check reads the list alone, so
# that a copy thinned by deleting rows of the list stays readable.
def read_report(path, sums=True):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    report = {"kinds": {}, "total": None, "area": None, "cell_area": None, "share": None,
              "problems": {}, "controller": None, "controller_name": None,
              "used_count": None, "used": [], "spares": []}
    patterns = {
        "top": [
            (r"spare cells of (\S+) in (\S+)$", "header"),
            (r"kind\s+cells\s+area um2\s+used\s+free$", "kinds"),
        ],
        "kinds": [
            (rf"(\w+)\s+(\d+)\s+({NUMBER})\s+(\d+)\s+(\d+)$", "kind"),
            (rf"standard cells ({NUMBER}) um2, spares ({NUMBER})% of them; .*$", "wiring"),
        ],
        "wiring": [
            (rf"({'|'.join(PROBLEMS)}): (\d+)\b.*$", "problem"),
            (rf"controller (\S*u_snapshot_ctrl) (\d+) cells box ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$",
             "controller"),
            (r"used spares: (\d+)$", "used count"),
        ],
        "used count": [
            (r"name\s+kind\s+drives\s+loads\s+left\s+inputs$", "used"),
        ],
        "used": [
            (r"(spare_\S+)\s+(\w+)\s+(\S+)\s+(\d+)\s+(\d+)\s+((?:\S+=\S+ )*\S+=\S+)$", "use"),
            (r"name\s+cell\s+kind\s+x um\s+y um\s+state$", "spares"),
        ],
        "spares": [
            (rf"(spare_\S+)\s+(\S+)\s+(\w+)\s+({NUMBER})\s+({NUMBER})\s+({'|'.join(STATES)})$", "spare"),
        ],
    }
    section = "top"
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        for pattern, what in patterns[section]:
            match = re.match(pattern, line)
            if match:
                break
        else:
            fail(f"{path}:{number}: unparsed line in the {section} section: {line}")
        if what in patterns:
            section = what
        if what == "header":
            report["level"] = match.group(1)
        elif what == "wiring":
            report["cell_area"] = float(match.group(1))
            report["share"] = float(match.group(2))
        elif what == "kind":
            kind, cells, area, used, free = match.groups()
            if kind == "all":
                report["total"] = (int(cells), int(used), int(free))
                report["area"] = float(area)
            elif kind in KINDS:
                report["kinds"][kind] = (int(cells), int(used), int(free))
            else:
                fail(f"{path}:{number}: unknown kind {kind}")
        elif what == "problem":
            report["problems"][match.group(1)] = int(match.group(2))
        elif what == "controller":
            report["controller_name"] = match.group(1)
            report["controller"] = [float(value) for value in match.groups()[2:]]
        elif what == "used count":
            report["used_count"] = int(match.group(1))
        elif what == "use":
            name, kind, drives, loads, left, inputs = match.groups()
            report["used"].append({"name": name, "kind": kind, "drives": drives.split(","),
                                   "loads": int(loads), "left": int(left), "inputs": inputs.split()})
        elif what == "spare":
            name, cell, kind, x, y, state = match.groups()
            if kind not in KINDS:
                fail(f"{path}:{number}: unknown kind {kind}")
            report["spares"].append((name, cell, kind, float(x), float(y), state))
    if "level" not in report:
        fail(f"{path}: no header line")
    if section != "spares":
        fail(f"{path}: the report stops in its {section} section")
    if report["total"] is None:
        fail(f"{path}: no total in the kind table")
    missing = [name for name in PROBLEMS if name not in report["problems"]]
    if missing:
        fail(f"{path}: no wiring line {', '.join(missing)}")
    if sums:
        check_sums(path, report)
    return report


# The counts of a report must agree with its lists, or nothing in it can
# be trusted.
def check_sums(path, report):
    listed = {}
    for spare in report["spares"]:
        key = (spare[2], spare[5])
        listed[key] = listed.get(key, 0) + 1
    for kind, (cells, used, free) in report["kinds"].items():
        counted = (sum(listed.get((kind, state), 0) for state in STATES),
                   listed.get((kind, "used"), 0), listed.get((kind, "free"), 0))
        if counted != (cells, used, free):
            fail(f"{path}: kind {kind} counts {cells} cells, {used} used, {free} free, "
                 f"the list {counted[0]}, {counted[1]}, {counted[2]}")
    sums = tuple(sum(values[index] for values in report["kinds"].values()) for index in range(3))
    if report["total"] != sums:
        fail(f"{path}: the kinds add up to {sums}, the total row says {report['total']}")
    used_listed = sorted(spare[0] for spare in report["spares"] if spare[5] == "used")
    used_rows = sorted(use["name"] for use in report["used"])
    if not report["used_count"] == len(used_rows) == report["total"][1] or used_rows != used_listed:
        fail(f"{path}: {report['used_count']} used spares stated, {len(used_rows)} described, "
             f"{len(used_listed)} marked used in the list")
    outputs = sum(len(use["drives"]) for use in report["used"])
    if outputs != report["problems"]["outputs connected"]:
        fail(f"{path}: {outputs} outputs of used spares described, "
             f"{report['problems']['outputs connected']} connected")
    left = sum(use["left"] for use in report["used"])
    if left != report["problems"]["inputs of used spares left on a tie net or open"]:
        fail(f"{path}: {left} inputs of used spares left, "
             f"{report['problems']['inputs of used spares left on a tie net or open']} counted")
    half = sum(1 for spare in report["spares"] if spare[5] == "half")
    if (half > 0) != (report["problems"]["inputs not on a spare tie net"] > 0):
        fail(f"{path}: {half} half-used spares in the list, "
             f"{report['problems']['inputs not on a spare tie net']} inputs off the tie nets")


def check_report(path):
    report = read_report(path)
    failures = 0
    for name, count in report["problems"].items():
        ok = count == 0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {report['level']}: {name}: {count}")
    listed = len(report["spares"])
    ok = listed > 0 and report["total"][0] == listed
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {report['level']}: {listed} spares listed, {report['total'][0]} counted by kind")
    missing = [kind for kind in ("register", "xor", "nand", "nor", "aoi", "oai", "select", "inverter", "buffer", "tie")
               if report["kinds"].get(kind, (0,))[0] == 0]
    failures += bool(missing)
    print(f"{'FAIL' if missing else 'PASS'} {report['level']}: every kind present {' '.join(missing)}")
    return failures


# The spares' area against the standard cells', from the kind table's total,
# which must agree with the share that the report states.
def check_share(path):
    report = read_report(path)
    level = report["level"]
    if not report["cell_area"]:
        fail(f"{path}: no standard-cell area")
    share = 100.0 * report["area"] / report["cell_area"]
    if abs(share - report["share"]) > 0.01:
        fail(f"{path}: spares of {report['area']:.2f} um2 are {share:.2f}% of the standard cells, "
             f"the report says {report['share']:.2f}%")
    low, high = SHARE_RANGE
    ok = low <= share <= high
    print(f"{'PASS' if ok else 'FAIL'} {level}: spares {report['area']:.2f} um2, {share:.2f}% of "
          f"{report['cell_area']:.1f} um2 of standard cells ({low:.0f}% to {high:.0f}%)")
    return 0 if ok else 1


# A level after a metal-only ECO: some spares carry logic, with every input
# off the tie net, and the others are still free and fully tied.
def check_eco(path):
    report = read_report(path)
    level = report["level"]
    failures = 0
    print(f"{'name':22} {'kind':9} {'drives':22} {'loads':>5}  inputs")
    for use in report["used"]:
        print(f"{use['name']:22} {use['kind']:9} {','.join(use['drives']):22} {use['loads']:5d}  "
              f"{' '.join(use['inputs'])}")
    print(f"{'kind':10} {'cells':>6} {'used':>6} {'free':>6}")
    for kind in sorted(report["kinds"]):
        cells, used, free = report["kinds"][kind]
        print(f"{kind:10} {cells:6d} {used:6d} {free:6d}")
    cells, used, free = report["total"]
    print(f"{'all':10} {cells:6d} {used:6d} {free:6d}")

    ok = used > 0
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {level}: {used} spares used")
    left = [f"{use['name']} ({use['left']})" for use in report["used"] if use["left"] > 0]
    failures += bool(left)
    print(f"{'FAIL' if left else 'PASS'} {level}: used spares with inputs left on a tie net or open: "
          f"{len(left)} {' '.join(left[:5])}")
    half = [spare[0] for spare in report["spares"] if spare[5] == "half"]
    failures += bool(half)
    print(f"{'FAIL' if half else 'PASS'} {level}: free spares half-used: {len(half)} {' '.join(half[:5])}")
    count = report["problems"]["spares not fixed"]
    failures += count > 0
    print(f"{'FAIL' if count else 'PASS'} {level}: spares not fixed: {count}")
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
    report = read_report(path, sums=False)
    if report["controller"] is None:
        fail(f"{path}: no controller line")
    box = report["controller"]
    free = [spare for spare in report["spares"] if spare[5] == "free"]
    taken = {state: sum(1 for spare in report["spares"] if spare[5] == state) for state in ("used", "half")}
    near = [spare for spare in free if distance(spare[3], spare[4], box) <= NEAR_UM]
    name = report["controller_name"]
    print(f"controller box {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um, "
          f"{len(near)} of {len(free)} free spares within {NEAR_UM:.0f} um "
          f"({taken['used']} used and {taken['half']} half-used left out)")
    print(f"{'kind':18} {'needed':>6} {'near':>6}  reason")
    failures = 0
    for label, kinds, needed, reason in NEEDED:
        have = sum(1 for spare in near if spare[2] in kinds)
        failures += have < needed
        print(f"{label:18} {needed:6d} {have:6d}  {reason}")
    if failures:
        print(f"FAIL near {name}: {failures} kinds short of the last change's need")
    else:
        print(f"PASS near {name}: the last change fits the free spares within "
              f"{NEAR_UM:.0f} um")
    return 1 if failures else 0


USAGE = "usage: spare_check.py report REPORT | share REPORT | eco REPORT | kept PLACED_DEF ROUTED_DEF | near REPORT"


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("report", "share", "eco", "kept", "near"):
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
    elif mode == "share":
        failures = check_share(sys.argv[2])
    elif mode == "eco":
        failures = check_eco(sys.argv[2])
    else:
        failures = check_near(sys.argv[2])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
