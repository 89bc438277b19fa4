"""Fail on a routed level with negative slack or router markers, unless signoff/pending lists it.

Reads the 6_finish line of each level's stage figures, as the finish stage
writes it. A missing file, a missing line or an unreadable figure fails.
"""
import re
import sys

from pending import pending_keys


CORNER = re.compile(r"(slow|fast) setup (-?[0-9.]+)/-?[0-9.]+ hold (-?[0-9.]+)/-?[0-9.]+")




def check_level(level, path, listed):
    try:
        lines = [line for line in open(path) if line.startswith("6_finish:")]
    except OSError as error:
        return [f"FAIL {level}: no stage figures ({error})"]
    if len(lines) != 1:
        return [f"FAIL {level}: {len(lines)} 6_finish lines in {path}"]
    line = lines[0]
    corners = {match.group(1): match for match in CORNER.finditer(line)}
    drc = re.search(r"drc ([0-9]+),", line)
    if set(corners) != {"slow", "fast"} or not drc:
        return [f"FAIL {level}: no setup, hold or drc figure for both corners in {line.strip()!r}"]
    found = {
        "setup": min(float(match.group(2)) for match in corners.values()),
        "hold": min(float(match.group(3)) for match in corners.values()),
        "drc": int(drc.group(1)),
    }
    results = []
    for name, bad in (("setup", found["setup"] < 0), ("hold", found["hold"] < 0), ("drc", found["drc"] > 0)):
        key = f"{level}_routed_{name}"
        text = f"{level}: routed {name} {found[name]:g}"
        if not bad:
            results.append(f"PASS {text}")
        elif key in listed:
            results.append(f"OPEN {text}, listed as {key}")
        else:
            results.append(f"FAIL {text}, not listed in pending")
    return results


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: routed_figures.py PENDING LEVEL=STAGE_FIGURES [LEVEL=STAGE_FIGURES ...]")
    listed = pending_keys(sys.argv[1])
    failed = 0
    for item in sys.argv[2:]:
        level, path = item.split("=", 1)
        for line in check_level(level, path, listed):
            print(line)
            failed += line.startswith("FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
