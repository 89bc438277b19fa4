"""Tie the first scan input of every instance of a block to zero, in place.

In the RTL each slice's first chain starts at the top's scan input port,
while in the layout it starts at the last spine flop of its chain. With
scan_en held low neither path carries function, so both designs get the
pin tied low before they are compared; the chains themselves are checked
by the shift simulation.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cut_box_scan.py BLOCK FILE.v")
    block, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    pattern = re.compile(r"(\b" + re.escape(block) + r"\s+\\?\S+\s*\((?:(?!;).)*?\.scan_in\(\{[^}]*?,\s*)([^,}]+?)(\s*\}\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
    if count == 0:
        sys.exit("cut_box_scan.py: no instance of " + block + " with a scan_in concatenation in " + path)
    open(path, "w").write(text)
    print(f"cut_box_scan.py: {count} scan inputs of {block} tied low in {path}")


if __name__ == "__main__":
    main()
