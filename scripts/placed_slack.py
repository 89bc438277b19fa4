"""Fail where placement misses setup by more than 5% of the period, unless
signoff/pending lists it.

Reads the first line of each level's placement timing report, as the place
stage writes it: 'all endpoints: worst slack S ps, tns T ps'. A missing
report or an unreadable line fails.
"""
import re
import sys

from pending import pending_keys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: placed_slack.py PENDING PERIOD_PS LEVEL=REPORT [LEVEL=REPORT ...]")
    listed = pending_keys(sys.argv[1])
    bound = -0.05 * float(sys.argv[2])
    failed = 0
    for item in sys.argv[3:]:
        level, report = item.split("=", 1)
        try:
            first = open(report).readline()
        except OSError as error:
            print(f"FAIL {level}: no placement timing report ({error})")
            failed += 1
            continue
        match = re.match(r"all endpoints: worst slack (-?[0-9.]+) ps, tns (-?[0-9.]+) ps", first)
        if not match:
            print(f"FAIL {level}: unreadable first line of {report}: {first.strip()!r}")
            failed += 1
            continue
        slack, tns = float(match.group(1)), float(match.group(2))
        key = f"{level}_placed_slack"
        if slack >= bound:
            print(f"PASS {level}: placed WNS {slack:.1f} ps (at least {bound:.1f}), TNS {tns:.1f} ps")
        elif key in listed:
            print(f"OPEN {level}: placed WNS {slack:.1f} ps (at least {bound:.1f}), TNS {tns:.1f} ps, listed as {key}")
        else:
            print(f"FAIL {level}: placed WNS {slack:.1f} ps (at least {bound:.1f}), TNS {tns:.1f} ps, not listed in pending")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
