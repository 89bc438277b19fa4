#!/usr/bin/env python3
"""Give a synthesized netlist of the patched RTL the scan structure of the
routed database, so that the layout tool's netlist update pairs every
register with its scan flop and leaves the chains where they are.

Registers that the database holds take its cell and its scan input's
source. New registers become scan flops and are threaded into the chain of
a register of their own module on the same clock. Gates get a prefix, so
that no name of the new netlist meets one of the database's."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) ?\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NET = re.compile(r"(?<![\w$\\.\[])_(\d+)_(?![\w$])")


def scan_twin(master):
    match = re.match(r"^DFFHQN(x\d+)_(ASAP7_75t_[A-Z]+)$", master)
    return f"SDFH{match.group(1)}_{match.group(2)}" if match else None


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def bits(connection):
    """Bits of a pin's connection, least significant first."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [part.strip() for part in connection.strip("{} ").split(",")][::-1]
    return [connection]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sources", required=True, help="scan sources written from the database")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    registers = {}
    gates = {}
    block_inputs = {}
    outputs = {}
    for line in open(args.sources):
        fields = line.split()
        if fields[0] == "register":
            registers[fields[1]] = (fields[2], fields[3], fields[4], int(fields[5]))
        elif fields[0] == "gate":
            gates[fields[1]] = fields[2]
        elif fields[0] == "block_input":
            block_inputs[fields[1]] = (fields[2], fields[3], int(fields[4]))
        elif fields[0] == "output":
            outputs[fields[1]] = (fields[2], fields[3], int(fields[4]))
        else:
            sys.exit(f"eco_scan_netlist: unknown line in {args.sources}: {line.strip()}")
    for name, (master, kind, source, inversions) in registers.items():
        if kind == "open" or inversions:
            sys.exit(f"eco_scan_netlist: scan input of {name} is {kind} {source} with {inversions} inversions")

    text = open(args.netlist).read()
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances.append([match.start(), match.end(), master, name, pins])

    by_name = {instance[3]: instance for instance in instances}
    new_registers = []
    for instance in instances:
        master, name = instance[2], instance[3]
        if master.startswith("DFF") and name not in registers:
            new_registers.append(name)
        if master.startswith("ICG") and name not in gates:
            sys.exit(f"eco_scan_netlist: clock gate {name} is not in the database")
    missing = [name for name in registers if name not in by_name]
    if missing:
        sys.exit(f"eco_scan_netlist: {len(missing)} registers of the database are gone, such as {missing[0]}")

    extra_wires = []

    def output_net(name):
        pins = by_name[name][4]
        if not pins.get("QN", "").strip():
            net = f"{args.prefix}scan_{len(extra_wires)}"
            extra_wires.append(net)
            pins["QN"] = net
        return pins["QN"].strip()

    def block_pin_net(path):
        instance, pin = path.rsplit("/", 1)
        base, index = re.match(r"(\w+)\[(\d+)\]$", pin).groups()
        return bits(by_name[instance][4][base])[int(index)]

    def source_net(kind, source):
        if kind == "register":
            return output_net(source)
        if kind == "port":
            return source
        if kind == "pin":
            return block_pin_net(source)
        sys.exit(f"eco_scan_netlist: no net for a {kind} source {source}")

    # scan inputs as the database has them
    scan_input = {name: source_net(kind, source) for name, (_, kind, source, _) in registers.items()}

    # New registers go into the chain behind a register of their module on
    # their clock, in the order of their names.
    threaded = []
    for module in sorted({name.rsplit(".", 1)[0] for name in new_registers}):
        members = sorted((name for name in new_registers if name.rsplit(".", 1)[0] == module),
                         key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        clock = by_name[members[0]][4]["CLK"].strip()
        anchors = sorted(name for name, (_, kind, source, _) in registers.items()
                         if name.startswith(module + ".") and by_name[name][4]["CLK"].strip() == clock
                         and any(kind2 == "register" and source2 == name for (_, kind2, source2, _) in registers.values()))
        if not anchors:
            sys.exit(f"eco_scan_netlist: no register of {module} on {clock} to thread {members[0]} behind")
        anchor = anchors[0]
        follower = next(name for name, (_, kind, source, _) in sorted(registers.items())
                        if kind == "register" and source == anchor)
        previous = output_net(anchor)
        for name in members:
            scan_input[name] = previous
            previous = output_net(name)
        scan_input[follower] = previous
        threaded.append((module, anchor, members, follower))

    # block inputs and output ports that the chains drive
    connection_bits = {}
    for path, (kind, source, _) in block_inputs.items():
        instance, pin = path.rsplit("/", 1)
        base, index = re.match(r"(\w+)\[(\d+)\]$", pin).groups()
        connection_bits.setdefault((instance, base), {})[int(index)] = source_net(kind, source)
    renamed = {}
    removed = set()
    for port, (kind, source, _) in outputs.items():
        net = source_net(kind, source)
        if net == port:
            continue
        # The RTL ties the port low, through a buffer or not: both go.
        for instance in instances:
            if instance[4].get("Y", instance[4].get("L", "")).strip() != port:
                continue
            removed.add(instance[3])
            if instance[2].startswith("BUF"):
                tied = instance[4]["A"].strip()
                loads = [other for other in instances if tied in (value.strip() for value in other[4].values())]
                ties = [other for other in loads if other[2].startswith("TIE")]
                if not ties:
                    sys.exit(f"eco_scan_netlist: {port} is driven by {instance[3]}, not a tie")
                if len(loads) == 2:
                    removed.add(ties[0][3])
            elif not instance[2].startswith("TIE"):
                sys.exit(f"eco_scan_netlist: {port} is driven by {instance[3]}, not a tie")
        renamed[net] = port

    # write the netlist
    pieces = []
    position = 0
    for start, end, master, name, pins in instances:
        pieces.append(text[position:start])
        position = end
        if name in removed:
            continue
        if master.startswith("DFF"):
            master = registers[name][0] if name in registers else scan_twin(master)
            pins["SE"] = args.scan_enable
            pins["SI"] = scan_input[name]
        elif any(key[0] == name for key in connection_bits):
            for (instance, base), values in connection_bits.items():
                if instance == name:
                    current = bits(pins[base])
                    for index, net in values.items():
                        current[index] = net
                    pins[base] = "{ " + ", ".join(current[::-1]) + " }" if len(current) > 1 else current[0]
        elif name in gates:
            master = gates[name]
        keep_name = master.startswith(("SDF", "ICG")) or name in registers or name in gates or "." in name
        new_name = name if keep_name else args.prefix + name.strip("_")
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        pieces.append(f"  {master} {escaped(new_name)} (\n{body}\n  );\n")
    pieces.append(text[position:])
    netlist = "".join(pieces)
    for net, port in renamed.items():
        netlist = re.sub(r"\n  wire " + re.escape(net) + ";", "", netlist)
        netlist = re.sub(r"(?<![\w$\\.\[])" + re.escape(net) + r"(?![\w$])", port, netlist)
    netlist = NET.sub(lambda match: f"{args.prefix}n{match.group(1)}", netlist)
    if extra_wires:
        netlist = netlist.replace("\nendmodule", "\n" + "".join(f"  wire {net};\n" for net in extra_wires) + "endmodule", 1)
    open(args.out, "w").write(netlist)

    with open(args.report, "w") as report:
        report.write(f"registers {len(registers)} paired, {len(new_registers)} new\n")
        for module, anchor, members, follower in threaded:
            report.write(f"chain link {anchor} -> {len(members)} new registers of {module} -> {follower}\n")
            for name in members:
                report.write(f"  new {name}\n")
        for net, port in renamed.items():
            report.write(f"output {port} from {net}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
