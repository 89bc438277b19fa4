"""Scan shift check of a routed netlist.

'prepare' traces every chain from scan_in to scan_out, into the partitions
whose netlists are given, checks it against the layout's chain files and
writes the bench headers. 'summary' turns the simulation log into the
level's summary. Both exit 1 on any failure.
"""
import argparse
import hashlib
import json
import os
import re
import sys
import time

RESET_SYNCHRONIZER = re.compile(r"(^|[./])(u_core_reset\.u_sync|u_mgmt_reset_sync)\.(meta_q|sync_q)")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class TraceError(Exception):
    pass


def tokens(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise TraceError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class Parser:
    """Structural Verilog as a layout tool writes it."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.items = tokens(handle.read(), path)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise TraceError(f"{self.path}: unexpected end of file")
        item = self.items[self.position]
        if expected is not None and item[1] != expected:
            raise TraceError(f"{self.path}: expected {expected!r}, found {item[1]!r} (token {self.position})")
        self.position += 1
        return item

    def modules(self):
        found = {}
        while self.position < len(self.items):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(module, value)
            else:
                raise TraceError(f"{self.path}: unexpected {value!r} in module {module.name}")

    def declaration(self, module, keyword):
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.direction[name] = keyword
            if self.take()[1] == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise TraceError(f"{self.path}: parameterised instance of {cell} in {module.name}")
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value else 32
            return [("'" + value, None)] * width
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(value, msb)]
        return module.bits(value)


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def cell_models(paths):
    """Pin directions and kind of every cell that the kit's models define."""
    cells = {}
    module_pattern = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, _, body in module_pattern.findall(text):
            directions = {}
            for keyword, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin:
                        directions[pin] = keyword
            function = body.split("specify")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(([^;]*)\);", function, re.M)
            kind = "logic"
            inputs = [pin for pin, way in directions.items() if way == "input"]
            outputs = [pin for pin, way in directions.items() if way == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
                kind = "buffer" if gates[0][0] == "buf" else "inverter"
            elif {"SI", "SE", "CLK"} <= set(inputs) and ("QN" in outputs or "Q" in outputs):
                kind = "scan_flop"
            elif {"CLK", "ENA", "SE"} <= set(inputs) and outputs == ["GCLK"]:
                kind = "clock_gate"
            elif "CLK" in inputs and any(pin in outputs for pin in ("Q", "QN")):
                kind = "flop"
            cells[name] = {"pins": directions, "kind": kind}
    return cells


def macro_pins(paths):
    """Pin directions of the SRAM models (ANSI port lists)."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, header in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            directions = {}
            for keyword, pin in re.findall(r"\b(input|output)\b[^,;]*?(\w+)\s*(?:,|$)", header, re.M):
                directions[pin] = keyword
            cells[name] = {"pins": directions, "kind": "macro"}
    return cells


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.connectivity = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        twin = CELL_SUFFIX.sub("_ASAP7_75t_R", name)
        if twin in self.cells:
            return self.cells[twin]
        return None

    def pin_bits(self, cell, pin, bits):
        """Name each connected bit of a pin as the child sees it."""
        if cell in self.modules:
            inner = self.modules[cell].bits(pin)
            if bits and len(inner) != len(bits):
                raise TraceError(f"{len(bits)} bits connected to {cell} pin {pin} of {len(inner)}")
            return list(zip(inner, bits))
        return [((pin, None), bit) for bit in bits]

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        model = self.cell(cell)
        return model["pins"].get(pin) if model else None

    def connect(self, module_name):
        """Drivers and loads of every bit of a module."""
        if module_name in self.connectivity:
            return self.connectivity[module_name]
        module = self.modules[module_name]
        drivers, loads = {}, {}
        for port, way in module.direction.items():
            for bit in module.bits(port):
                if way == "input":
                    drivers.setdefault(bit, []).append(("", bit))
                else:
                    loads.setdefault(bit, []).append(("", bit))
        for name, (cell, pins) in module.instances.items():
            if cell not in self.modules and self.cell(cell) is None:
                raise TraceError(f"{module_name}: instance {name} of unknown cell {cell}")
            for pin, bits in pins.items():
                way = self.direction(cell, pin)
                if way is None:
                    raise TraceError(f"{module_name}: {cell} has no pin {pin} (instance {name})")
                for child_bit, bit in self.pin_bits(cell, pin, bits):
                    table = drivers if way == "output" else loads
                    table.setdefault(bit, []).append((name, child_bit))
        for index, (left, right) in enumerate(module.assigns):
            name = f"assign {index}"
            module.instances[name] = ("assign", {"A": [right], "Y": [left]})
            drivers.setdefault(left, []).append((name, ("Y", None)))
            loads.setdefault(right, []).append((name, ("A", None)))
        self.connectivity[module_name] = (drivers, loads)
        return drivers, loads

    def kind(self, module_name, instance):
        cell = self.modules[module_name].instances[instance][0]
        if cell == "assign":
            return "buffer"
        if cell in self.modules:
            return "partition"
        return self.cell(cell)["kind"]

    def output_bit(self, module_name, instance, pin):
        bits = self.modules[module_name].instances[instance][1].get(pin, [])
        return bits[0] if bits else None

    def instance_bit(self, module_name, instance, child_bit):
        cell, pins = self.modules[module_name].instances[instance]
        for child, bit in self.pin_bits(cell, child_bit[0], pins.get(child_bit[0], [])):
            if child == child_bit:
                return bit
        return None

    def scan_sinks(self, module_name, start):
        """Scan inputs that a bit reaches through buffers and inverters, with the inversions on the way."""
        _, loads = self.connect(module_name)
        sinks, seen, stack = [], set(), [(start, 0)]
        while stack:
            bit, parity = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for instance, pin in loads.get(bit, []):
                if instance == "":
                    if pin[0] == SCAN_OUT:
                        sinks.append(("port", pin, parity))
                    continue
                kind = self.kind(module_name, instance)
                if kind == "scan_flop" and pin == ("SI", None):
                    sinks.append(("flop", instance, parity))
                elif kind == "partition" and pin[0] == SCAN_IN:
                    sinks.append(("partition", (instance, pin), parity))
                elif kind in ("buffer", "inverter"):
                    output = self.output_bit(module_name, instance, "Y")
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
        return sinks

    def flop_output(self, module_name, instance):
        cell = self.modules[module_name].instances[instance][0]
        pins = self.cell(cell)["pins"]
        pin = "QN" if "QN" in pins else "Q"
        return self.output_bit(module_name, instance, pin), int(pin == "QN")

    def walk(self, module_name, source, memo):
        """One chain from an input bit to an output bit of a module.

        Returns the chain's segments, each a stretch between two scan pins of
        one module instance, with its flops, and the inversion parity. A
        partition's chain is walked once per module and port and reused for
        every instance.
        """
        key = (module_name, source)
        if key in memo:
            return memo[key]
        origin = bit_name(source)
        segments, parity, stages = [], 0, 0
        current = {"module": module_name, "origin": origin, "source": origin, "flops": []}
        bit, on_chain = source, set()
        while True:
            sinks = self.scan_sinks(module_name, bit)
            if not sinks:
                last = current["flops"][-1] if current["flops"] else current["source"]
                raise TraceError(f"{module_name}: the chain from {origin} breaks after {last}: "
                                 f"net {bit_name(bit)} reaches no scan input")
            if len(sinks) > 1:
                names = ", ".join(str(target) for _, target, _ in sinks[:4])
                raise TraceError(f"{module_name}: net {bit_name(bit)} of the chain from {origin} "
                                 f"reaches {len(sinks)} scan inputs: {names}")
            kind, target, path_parity = sinks[0]
            parity ^= path_parity
            stages += path_parity
            if kind == "port":
                current["sink"] = bit_name(target)
                segments.append(current)
                break
            if kind == "flop":
                if target in on_chain:
                    raise TraceError(f"{module_name}: the chain from {origin} loops at {target}")
                on_chain.add(target)
                current["flops"].append(target)
                bit, inverting = self.flop_output(module_name, target)
                if bit is None:
                    raise TraceError(f"{module_name}: scan flop {target} has no output net")
                parity ^= inverting
                stages += inverting
                continue
            instance, child_bit = target
            if target in on_chain:
                raise TraceError(f"{module_name}: the chain from {origin} enters {instance}/{bit_name(child_bit)} twice")
            on_chain.add(target)
            cell = self.modules[module_name].instances[instance][0]
            current["sink"] = f"{instance}/{bit_name(child_bit)}"
            segments.append(current)
            inner, inner_parity, inner_stages = self.walk(cell, child_bit, memo)
            for segment in inner:
                segments.append(dict(segment, path=[instance] + segment.get("path", [])))
            parity ^= inner_parity
            stages += inner_stages
            child_sink = inner[-1]["sink"]
            bit = self.instance_bit(module_name, instance, parse_bit(child_sink))
            if bit is None:
                raise TraceError(f"{module_name}: {instance}/{child_sink} is not connected")
            current = {"module": module_name, "origin": origin, "source": f"{instance}/{child_sink}", "flops": []}
        memo[key] = (segments, parity, stages)
        return memo[key]

    def source_port(self, module_name, bit, gate_pin):
        """The input port that a clock or enable bit comes from, through buffers, inverters and clock gates."""
        drivers, _ = self.connect(module_name)
        for _ in range(64):
            found = drivers.get(bit, [])
            if len(found) != 1:
                return None
            instance, pin = found[0]
            if instance == "":
                return bit_name(pin)
            kind = self.kind(module_name, instance)
            if kind in ("buffer", "inverter"):
                bit = self.output_bit(module_name, instance, "A")
            elif kind == "clock_gate" and gate_pin:
                bit = self.output_bit(module_name, instance, gate_pin)
            else:
                return None
            if bit is None:
                return None
        return None

    def flop_source(self, path, flop, pin, memo):
        """The top port behind a flop's clock or enable pin, across partition boundaries."""
        gate_pin = "CLK" if pin == "CLK" else None
        module = self.module_at(path)
        bit = self.output_bit(module, flop, pin)
        port = self.source_port(module, bit, gate_pin) if bit else None
        for depth in range(len(path), 0, -1):
            if port is None:
                return None
            parent = self.module_at(path[:depth - 1])
            key = (parent, path[depth - 1], port, gate_pin)
            if key not in memo:
                outer = self.instance_bit(parent, path[depth - 1], parse_bit(port))
                memo[key] = self.source_port(parent, outer, gate_pin) if outer else None
            port = memo[key]
        return port

    def module_at(self, path):
        module = self.top
        for instance in path:
            module = self.modules[module].instances[instance][0]
        return module

    def flops_of(self, module_name):
        """Every flop in a module and its partitions, by hierarchical name."""
        found = []
        for name, (cell, _) in self.modules[module_name].instances.items():
            if cell in self.modules:
                found.extend(f"{name}/{inner}" for inner in self.flops_of(cell))
            elif cell != "assign" and self.cell(cell)["kind"] in ("flop", "scan_flop"):
                found.append(name)
        return found


def parse_bit(text):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", text)
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"chain (\S+) length (\d+) inversions (\d+) source (\S+) sink (\S+)", line)
            if match:
                current = {"name": match.group(1), "length": int(match.group(2)),
                           "inversions": int(match.group(3)), "source": unescape(match.group(4)),
                           "sink": unescape(match.group(5)), "flops": []}
                chains[current["source"]] = current
            elif line.startswith("  ") and current is not None:
                current["flops"].append(unescape(line.strip()))
            else:
                raise TraceError(f"{path}: unreadable line {line.rstrip()!r}")
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            raise TraceError(f"{path}: chain {chain['name']} lists {len(chain['flops'])} flops "
                             f"against its length {chain['length']}")
    return chains


def stretches(segments):
    """The segments of a chain grouped by the module instance and port where each walk began."""
    groups = {}
    for segment in segments:
        key = ("/".join(segment.get("path", [])), segment["module"], segment["origin"])
        groups.setdefault(key, []).append(segment)
    return groups


def compare(chain_files, segments):
    """Differences between the traced chain and the layout's chain files, and the files' total length."""
    problems, file_length = [], 0
    for (where, module, origin), parts in stretches(segments).items():
        where = where or module
        files = chain_files.get(module)
        if files is None:
            problems.append(f"no chain file for {module}")
            continue
        listed = files.get(origin)
        if listed is None:
            problems.append(f"{where}: the chain file has no chain from {origin}")
            continue
        file_length += listed["length"]
        flops = [flop for part in parts for flop in part["flops"]]
        if parts[0]["sink"] != listed["sink"]:
            problems.append(f"{where}: the chain from {origin} leaves at {parts[0]['sink']}, "
                            f"the file says {listed['sink']}")
        if len(flops) != listed["length"]:
            problems.append(f"{where}: the chain from {origin} has {len(flops)} flops, the file says {listed['length']}")
        elif flops != listed["flops"]:
            index = next(i for i, (a, b) in enumerate(zip(flops, listed["flops"])) if a != b)
            problems.append(f"{where}: the chain from {origin} differs from the file at flop {index}: "
                            f"{flops[index]} against {listed['flops'][index]}")
        if listed["inversions"] % 2 != sum(len(part["flops"]) for part in parts) % 2:
            problems.append(f"{where}: the chain from {origin} has {listed['inversions']} inversions in the file")
    return problems, file_length


def prepare(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    record = {"level": arguments.level or arguments.top, "netlists": [], "chains": [], "problems": []}
    try:
        for path in arguments.netlist + arguments.chains + arguments.models + arguments.macros:
            path = path.split("=", 1)[-1]
            if not os.path.isfile(path):
                raise TraceError(f"missing file {path}")
        cells = cell_models(arguments.models)
        cells.update(macro_pins(arguments.macros))
        modules = {}
        for path in arguments.netlist:
            modules.update(Parser(path).modules())
            with open(path, "rb") as handle:
                record["netlists"].append({"path": path, "sha256": hashlib.sha256(handle.read()).hexdigest()})
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        design = Design(modules, cells, arguments.top)
        chain_files = {}
        for item in arguments.chains:
            module, path = item.split("=", 1)
            chain_files[module] = read_chain_file(path)

        top = modules[arguments.top]
        if top.direction.get(SCAN_IN) != "input" or top.direction.get(SCAN_OUT) != "output":
            raise TraceError(f"{arguments.top} has no {SCAN_IN} input or {SCAN_OUT} output")
        sources = sorted(top.bits(SCAN_IN), key=lambda bit: bit[1] or 0)
        sinks = sorted(top.bits(SCAN_OUT), key=lambda bit: bit[1] or 0)
        if len(sources) != len(sinks):
            raise TraceError(f"{arguments.top} has {len(sources)} scan inputs and {len(sinks)} scan outputs")
        memo, source_memo, on_chains = {}, {}, set()
        for number, source in enumerate(sources):
            segments, parity, stages = design.walk(arguments.top, source, memo)
            end = segments[-1]["sink"]
            expected_end = bit_name(sinks[number])
            if end != expected_end:
                record["problems"].append(f"chain from {bit_name(source)} ends at {end}, not at {expected_end}")
            flops = []
            for segment in segments:
                prefix = "".join(f"{instance}/" for instance in segment.get("path", []))
                flops.extend(prefix + flop for flop in segment["flops"])
            clocks, enables = set(), set()
            for segment in segments:
                path = segment.get("path", [])
                for flop in segment["flops"]:
                    clocks.add(design.flop_source(path, flop, "CLK", source_memo) or "?")
                    enables.add(design.flop_source(path, flop, "SE", source_memo) or "?")
            duplicate = on_chains.intersection(flops)
            if duplicate:
                record["problems"].append(f"chain {number} shares {len(duplicate)} flops with another chain")
            on_chains.update(flops)
            if len(clocks) != 1 or "?" in clocks:
                record["problems"].append(f"chain {number} has flops on clocks {sorted(clocks)}")
            if enables != {SCAN_ENABLE}:
                record["problems"].append(f"chain {number} has scan enables from {sorted(enables)}")
            problems, file_length = compare(chain_files, segments)
            record["problems"].extend(problems)
            record["chains"].append({
                "chain": number, "source": bit_name(source), "sink": end, "length": len(flops),
                "file_length": file_length, "parity": parity, "inverting_stages": stages,
                "clock": ",".join(sorted(clocks)),
                "segments": [{"where": "/".join(s.get("path", [])) or s["module"], "source": s["source"],
                              "sink": s["sink"], "flops": len(s["flops"])} for s in segments],
            })
        every_flop = design.flops_of(arguments.top)
        # Spare flops stay off the chains by design, so that a metal-only
        # change can use one without cutting a chain; one on a chain fails.
        spares = [flop for flop in every_flop if flop.split("/")[-1].startswith("spare_")]
        # So do the reset synchronizers' flops, which have an asynchronous
        # clear that no scan flop has; the tops have four.
        synchronizers = [flop for flop in every_flop if RESET_SYNCHRONIZER.search(flop)]
        off = [flop for flop in every_flop
               if flop not in on_chains and flop not in spares and flop not in synchronizers]
        record["flops"] = len(every_flop)
        record["spare_flops"] = len(spares)
        record["reset_synchronizer_flops"] = len(synchronizers)
        if off:
            record["problems"].append(f"{len(off)} flops are on no chain, first {off[0]}")
        if len(synchronizers) not in (0, 4):
            record["problems"].append(f"{len(synchronizers)} reset synchronizer flops, 4 or none expected")
        chained_synchronizers = [flop for flop in synchronizers if flop in on_chains]
        if chained_synchronizers:
            record["problems"].append(f"{len(chained_synchronizers)} reset synchronizer flops are on a chain")
        chained_spares = [flop for flop in spares if flop in on_chains]
        if chained_spares:
            record["problems"].append(f"{len(chained_spares)} spare flops are on a chain, first {chained_spares[0]}")
        clock_ports = sorted({chain["clock"] for chain in record["chains"]} - {"?"})
        write_bench(out, arguments, top, record, clock_ports)
    except (TraceError, OSError) as error:
        record["problems"].append(str(error))
    with open(os.path.join(out, "chains.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    if record["problems"]:
        write_summary(out, record, None)
        for problem in record["problems"]:
            print(f"scan shift {record['level']}: {problem}", file=sys.stderr)
        sys.exit(1)
    for chain in record["chains"]:
        print(f"chain {chain['chain']}: {chain['source']} -> {chain['sink']}, {chain['length']} flops, "
              f"parity {chain['parity']}, clock {chain['clock']}")


def write_bench(out, arguments, top, record, clock_ports):
    chains = record["chains"]
    longest = max(chain["length"] for chain in chains)
    pattern = longest + arguments.margin
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    with open(os.path.join(out, "scan_shift_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit PARITY [CHAINS] = '{{{parities}}};\n")
        handle.write(f"localparam int PATTERN = {pattern};\n")
        handle.write(f"localparam int CYCLES = {pattern + longest};\n")
    # Active-low resets are held off, so that no clock gate is opened by its
    # reset term and every gate must pass the clock on its test enable alone.
    connections = []
    for port in top.ports:
        way = top.direction[port]
        if port in clock_ports:
            value = "clock"
        elif port == SCAN_ENABLE:
            value = "1'b1"
        elif port == SCAN_IN:
            value = "scan_in"
        elif port == SCAN_OUT:
            value = "scan_out"
        elif way == "input" and port.endswith("_n"):
            value = "'1"
        elif way == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    with open(os.path.join(out, "scan_shift_dut.svh"), "w") as handle:
        handle.write(f"{arguments.top} dut (\n" + ",\n".join(connections) + "\n);\n")
    record["pattern"] = pattern
    record["cycles"] = pattern + longest
    record["clock_ports"] = clock_ports
    with open(os.path.join(out, "files.f"), "w") as handle:
        for path in arguments.sim_models + arguments.macros + arguments.netlist:
            handle.write(os.path.abspath(path) + "\n")


def write_summary(out, record, simulation):
    lines = []
    passed = not record["problems"] and simulation is not None and simulation["passed"]
    lines.append(f"scan shift of {record['level']}: {'PASS' if passed else 'FAIL'}")
    for netlist in record["netlists"]:
        lines.append(f"netlist {netlist['path']} sha256 {netlist['sha256'][:16]}")
    if simulation is not None:
        lines.append(f"simulator exit {simulation['status']}, {simulation['seconds']} s for the whole run")
        lines.append(f"{record['cycles']} shift cycles at 10 ns, at least {record['pattern']} bits checked a chain, "
                     f"seed {simulation['seed']}")
    lines.append(f"flops in the netlist: {record.get('flops', '?')}")
    lines.append("Parity 1 means that a chain's output is the complement of its input.")
    lines.append("")
    header = ["chain", "source", "sink", "clock", "length", "file", "parity", "checked", "wrong", "unknown", "result"]
    rows = [header]
    for chain in record["chains"]:
        result = simulation["chains"].get(chain["chain"]) if simulation else None
        rows.append([str(chain["chain"]), chain["source"], chain["sink"], chain["clock"], str(chain["length"]),
                     str(chain["file_length"]), str(chain["parity"]),
                     str(result["checked"]) if result else "-", str(result["wrong"]) if result else "-",
                     str(result["unknown"]) if result else "-", result["result"] if result else "not run"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if record["chains"]:
        lines.append("")
        lines.append("Segments (flops per stretch of each chain):")
        for chain in record["chains"]:
            parts = ", ".join(f"{s['where']} {s['source']}->{s['sink']} {s['flops']}" for s in chain["segments"])
            lines.append(f"  chain {chain['chain']}: {parts}")
    problems = list(record["problems"]) + (simulation["problems"] if simulation else [])
    if problems:
        lines.append("")
        lines.append("Failures:")
        lines.extend(f"  {problem}" for problem in problems)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return passed


def summary(arguments):
    out = arguments.out
    with open(os.path.join(out, "chains.json")) as handle:
        record = json.load(handle)
    seconds = f"{time.time() - arguments.started:.1f}" if arguments.started else "?"
    simulation = {"status": arguments.status, "seconds": seconds, "seed": arguments.seed,
                  "chains": {}, "problems": [], "passed": False}
    try:
        with open(arguments.log, errors="replace") as handle:
            log = handle.read()
    except OSError as error:
        log = ""
        simulation["problems"].append(f"no simulation log: {error}")
    for match in re.finditer(r"^SCAN CHAIN (\d+) length (\d+) parity (\d) checked (\d+) wrong (\d+) "
                             r"unknown (\d+) (PASS|FAIL)(.*)$", log, re.M):
        simulation["chains"][int(match.group(1))] = {
            "length": int(match.group(2)), "checked": int(match.group(4)), "wrong": int(match.group(5)),
            "unknown": int(match.group(6)), "result": match.group(7).lower(), "note": match.group(8).strip()}
    for chain in record["chains"]:
        result = simulation["chains"].get(chain["chain"])
        if result is None:
            simulation["problems"].append(f"chain {chain['chain']}: no result in the simulation log")
        elif result["result"] != "pass":
            simulation["problems"].append(f"chain {chain['chain']}: {result['wrong']} wrong and "
                                          f"{result['unknown']} unknown bits {result['note']}".rstrip())
        elif result["checked"] < record["pattern"]:
            simulation["problems"].append(f"chain {chain['chain']}: only {result['checked']} bits checked")
    verdicts = re.findall(r"^SCAN SHIFT (PASS|FAIL)$", log, re.M)
    if arguments.status != 0:
        simulation["problems"].append(f"simulator exit status {arguments.status}")
    if verdicts != ["PASS"]:
        simulation["problems"].append(f"bench verdict {verdicts or 'missing'}")
    for line in re.findall(r"^.*\b(?:error|Error|ERROR)\b.*$", log, re.M)[:5]:
        simulation["problems"].append(f"log: {line.strip()}")
    simulation["passed"] = not simulation["problems"]
    passed = write_summary(out, record, simulation)
    with open(os.path.join(out, "summary.txt")) as handle:
        print(handle.read(), end="")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--top", required=True)
    first.add_argument("--level", help="name of the level in the summary, where it is not the module's")
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--chains", action="append", required=True, help="MODULE=FILE")
    first.add_argument("--models", nargs="+", required=True, help="cell models that define pin directions")
    first.add_argument("--sim-models", nargs="+", required=True, help="cell models that the simulator reads")
    first.add_argument("--macros", nargs="*", default=[])
    first.add_argument("--margin", type=int, default=256)
    first.add_argument("--out", required=True)
    second = commands.add_parser("summary")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True)
    second.add_argument("--started", type=float, help="start time of the run, in seconds since the epoch")
    second.add_argument("--seed", default="?")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
