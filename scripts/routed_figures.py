"""Fail on a routed level with negative slack or router markers, unless signoff/pending lists it.

Every level's last stage is 6_finish (tools/pnr.mk), so its figures describe
the final database. Two lines of the level's stage figures are read, both
written by the finish stage under sign-off's constraints after extraction:
"6_finish:" in func mode, which also carries the router's markers, and
"6_finish shift:" in scan shift mode. A missing file, a missing line or an
unreadable figure fails.

Pending keys are LEVEL_routed_setup, LEVEL_routed_hold and LEVEL_routed_drc
in func mode, and LEVEL_routed_shift_setup and LEVEL_routed_shift_hold in
shift mode.
"""
import re
import sys

from pending import pending_keys


CORNER = re.compile(r"(slow|fast) setup (-?[0-9.]+)/-?[0-9.]+ hold (-?[0-9.]+)/-?[0-9.]+")

# mode: line prefix, and the word that the mode adds to keys and messages
MODES = {
    "func": ("6_finish:", ""),
    "shift": ("6_finish shift:", "shift "),
}


def judge(level, word, name, value, corner, bad, listed):
    key = f"{level}_routed_{word.replace(' ', '_')}{name}"
    text = f"{level}: routed {word}{name} {value:g}" + (f" at {corner}" if corner else "")
    if not bad:
        return f"PASS {text}"
    if key in listed:
        return f"OPEN {text}, listed as {key}"
    return f"FAIL {text}, not listed in pending"


def check_mode(level, path, text, mode, listed):
    prefix, word = MODES[mode]
    lines = [line for line in text if line.startswith(prefix)]
    if not lines:
        return [f"FAIL {level}: no {mode} figures, no {prefix!r} line in {path}"]
    if len(lines) > 1:
        return [f"FAIL {level}: {len(lines)} {prefix!r} lines in {path}"]
    line = lines[0]
    corners = {match.group(1): match for match in CORNER.finditer(line)}
    drc = re.search(r"drc ([0-9]+),", line)
    if set(corners) != {"slow", "fast"}:
        return [f"FAIL {level}: no {mode} setup or hold figure for both corners in {line.strip()!r}"]
    if mode == "func" and not drc:
        return [f"FAIL {level}: no drc figure in {line.strip()!r}"]

    results = []
    for name, group in (("setup", 2), ("hold", 3)):
        corner = min(corners, key=lambda corner: float(corners[corner].group(group)))
        value = float(corners[corner].group(group))
        results.append(judge(level, word, name, value, corner, value < 0, listed))
    if mode == "func":
        markers = int(drc.group(1))
        results.append(judge(level, word, "drc", markers, None, markers > 0, listed))
    return results


def check_level(level, path, listed):
    try:
        with open(path) as figures:
            text = figures.read().splitlines()
    except OSError as error:
        return [f"FAIL {level}: no stage figures ({error})"]
    results = []
    for mode in MODES:
        results += check_mode(level, path, text, mode, listed)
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
