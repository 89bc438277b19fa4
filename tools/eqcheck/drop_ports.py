"""Copy a flat Verilog netlist with some output ports turned into plain wires.

Scan outputs exist in the layout but are tied low in the RTL, so the
equivalence check compares the design without them.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    found = set()

    def header(match):
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name not in ports]
        found.update(name for name in names if name in ports)
        return match.group(1) + ",\n    ".join(kept) + match.group(3)

    text, count = re.subn(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", header, text, count=1, flags=re.S)
    if count != 1:
        sys.exit("drop_ports.py: no module header in " + source)
    missing = ports - found
    if missing:
        sys.exit("drop_ports.py: ports not in the header: " + " ".join(sorted(missing)))
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\2" + port + ";", text, flags=re.M)
        if count != 1:
            sys.exit("drop_ports.py: no single output declaration of " + port)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
