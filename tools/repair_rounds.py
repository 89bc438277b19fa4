#!/usr/bin/env python3
"""Rounds of laypnr's routed repair (repair_routed_timing and
repair_clock_tree) read from a stage log: for each call, each round, whether
it was kept or undone, and the figures that the tool gives for it."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: repair_rounds.py STAGE_LOG OUT")

round_line = re.compile(r"\[INFO (RCX|CTS)-09\d\d\] Round (\d+) (kept|undone)(?:: (.*))?$")
put_back = re.compile(r"\[INFO RCX-09(?:90|53)\] (.*)$")
rows = []
call = 0
last_kind = None
last_round = None
notes = []
for line in open(sys.argv[1], errors="replace"):
    line = line.rstrip("\n")
    match = round_line.search(line)
    if match:
        kind, number, verdict, figures = match.groups()
        number = int(number)
        if number == 1 or kind != last_kind or (last_round is not None and number <= last_round):
            call += 1
        last_kind = kind
        last_round = number
        what = "paths" if kind == "RCX" else "clock"
        rows.append((call, what, number, verdict, figures or "", "; ".join(notes)))
        notes = []
        continue
    match = put_back.search(line)
    if match:
        notes.append(match.group(1))

if not rows:
    sys.exit(f"repair_rounds: no repair round found in {sys.argv[1]}")
with open(sys.argv[2], "w") as out:
    out.write(f"# routed repair rounds, read from {sys.argv[1]} by tools/repair_rounds.py\n")
    for call, what, number, verdict, figures, note in rows:
        out.write(f"call {call} {what} round {number} {verdict}: {figures}\n")
        if note:
            out.write(f"    during the round: {note}\n")
kept = sum(1 for row in rows if row[3] == "kept")
print(f"repair_rounds: {len(rows)} rounds in {call} calls, {kept} kept, {len(rows) - kept} undone")
