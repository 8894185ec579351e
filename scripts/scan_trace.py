#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan input to its scan output."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

BUFFERS = re.compile(r"(BUF|HB)")
INVERTERS = re.compile(r"(INV|CKINV)")
SCAN_FLOPS = re.compile(r"SDF[HL]x")
LATCHES = re.compile(r"D[HL]Lx")


class TraceError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name" if SIMPLE_NAME.match(value) else "escaped"
        yield kind, value


def bit(name, index=None):
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [bit(name)]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [bit(name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise TraceError("netlist ends early")
        if expected is not None and value != expected:
            raise TraceError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                self.assignment(module)
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if keyword != "wire":
                module.directions[name] = keyword
            if self.take() == ";":
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise TraceError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.aliases.extend(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise TraceError(f"parameters on an instance of {master}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant(self.take())
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [bit(name, index) for index in range(high, low + step, step)]
        self.take("]")
        return [bit(name, high)]


def constant(text):
    if "'" not in text:
        return [f"'{digit}" for digit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        bits = format(int(digits), "b") if "x" not in digits and "z" not in digits else "x"
    else:
        bits = "".join(
            digit * per_digit[base] if digit in "xz?" else format(int(digit, 16), f"0{per_digit[base]}b")
            for digit in digits)
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"'{digit}" for digit in bits]


class Nets:
    """Bits of one module joined through its assign statements."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    self.loads.setdefault(self.find(net), []).append((name, pin, len(bits) - 1 - position))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first


def pin_net(module, instance, pin, index=0):
    bits = module.instances[instance][1].get(pin, [])
    if not bits:
        return None
    return bits[len(bits) - 1 - index]


class Level:
    """Chains of one module; blocks maps a master name to its traced Level."""

    def __init__(self, module, scan_in, scan_out, blocks):
        self.module = module
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.blocks = blocks
        self.nets = Nets(module)
        self.outputs = {}
        for net in module.bits(scan_out):
            self.outputs.setdefault(self.nets.find(net), []).append(port_index(net))
        self.chains = {}
        self.visited = set()
        self.errors = []

        for net in module.bits(scan_in):
            index = port_index(net)
            try:
                self.chains[index] = self.trace(net)
            except TraceError as error:
                self.errors.append(f"chain from {net}: {error}")

        ends = [chain["out"] for chain in self.chains.values()]
        for net in module.bits(scan_out):
            if ends.count(port_index(net)) > 1:
                self.errors.append(f"{net} ends {ends.count(port_index(net))} chains")
        if not self.errors:
            for net in module.bits(scan_out):
                if port_index(net) not in ends:
                    self.errors.append(f"{net} ends no chain")

        self.flops = sorted(name for name, (master, pins) in module.instances.items()
                            if SCAN_FLOPS.match(master))
        self.orphans = [name for name in self.flops if name not in self.visited]
        if self.orphans and not self.errors:
            self.errors.append(f"{len(self.orphans)} scan flops on no chain, first {self.orphans[0]}")

    def next_stops(self, net):
        """Scan endpoints that a net reaches through buffers and inverters, with their inversion."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            root = self.nets.find(current)
            if root in seen:
                continue
            seen.add(root)
            for index in self.outputs.get(root, []):
                stops.append(("port", index, inverted))
            for name, pin, index in self.nets.loads.get(root, []):
                master = self.module.instances[name][0]
                if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    output = pin_net(self.module, name, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTERS.match(master))))
                elif pin == "SI" and SCAN_FLOPS.match(master):
                    stops.append(("flop", name, inverted))
                elif pin == "D" and LATCHES.match(master):
                    stops.append(("latch", name, inverted))
                elif pin == self.scan_in and master in self.blocks:
                    stops.append(("block", (name, index), inverted))
        return stops

    def trace(self, start):
        chain = {"in": port_index(start), "flops": 0, "inversions": 0, "latches": 0, "route": []}
        net = start
        while True:
            stops = self.next_stops(net)
            if not stops:
                raise TraceError(f"broken after {chain['flops']} flops, net {net} reaches no scan input")
            if len(stops) > 1:
                found = ", ".join(str(stop[1]) for stop in stops[:4])
                raise TraceError(f"forks after {chain['flops']} flops at net {net}: {found}")
            kind, where, inverted = stops[0]
            chain["inversions"] += inverted

            if kind == "port":
                chain["out"] = where
                return chain
            if kind == "flop" or kind == "latch":
                if where in self.visited:
                    raise TraceError(f"loops back to {where}")
                self.visited.add(where)
                if kind == "flop":
                    chain["flops"] += 1
                    chain["inversions"] += 1
                    net = pin_net(self.module, where, "QN")
                else:
                    chain["latches"] += 1
                    net = pin_net(self.module, where, "Q")
                if net is None:
                    raise TraceError(f"{where} has no output net")
                continue

            name, index = where
            if (name, index) in self.visited:
                raise TraceError(f"loops back to {name}")
            self.visited.add((name, index))
            block = self.blocks[self.module.instances[name][0]]
            if index not in block.chains:
                raise TraceError(f"{name} chain {index} is broken inside")
            inner = block.chains[index]
            chain["flops"] += inner["flops"]
            chain["inversions"] += inner["inversions"]
            chain["latches"] += inner["latches"]
            chain["route"].append(f"{name}/{index}")
            net = pin_net(self.module, name, self.scan_out, inner["out"])
            if net is None:
                raise TraceError(f"{name} {self.scan_out}[{inner['out']}] is open")


def check_plan(level, spread, block_limit):
    """Chain i comes out at port i, chain c of block instance s sits at port
    s * chains + c, and the own chains are balanced or no longer than a block's."""
    errors = []
    own = {}
    for index, chain in sorted(level.chains.items()):
        if chain["out"] != index:
            errors.append(f"{level.scan_in}[{index}] comes out at {level.scan_out}[{chain['out']}]")
        expected = []
        for name, (master, _) in level.module.instances.items():
            if master in level.blocks:
                count = len(level.blocks[master].chains)
                number = int(re.search(r"(\d+)$", name).group(1))
                if number * count <= index < (number + 1) * count:
                    expected.append(f"{name}/{index - number * count}")
        if chain["route"] != expected:
            errors.append(f"{level.scan_in}[{index}] passes {' '.join(chain['route']) or 'no block'}, "
                          f"not {' '.join(expected) or 'no block'}")
        if not expected:
            own[index] = chain["flops"]

    if spread is not None and own and max(own.values()) - min(own.values()) > spread:
        errors.append(f"own chains of {min(own.values())} to {max(own.values())} flops differ by more than {spread}")
    if block_limit:
        longest = max(chain["flops"] for block in level.blocks.values() for chain in block.chains.values())
        for index, flops in own.items():
            if flops > longest:
                errors.append(f"own chain {index} has {flops} flops, more than a block's {longest}")
    return errors


def port_index(net):
    match = re.search(r"\[(\d+)\]$", net)
    return int(match.group(1)) if match else 0


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def model_ports(paths):
    """Port lists of the kit's cell models, by module name."""
    ports = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            body = text[match.end():text.find("endmodule", match.end())]
            names = [name.strip() for name in (match.group(3) or "").split(",") if name.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            ports[match.group(1)] = [(name, directions.get(name, "input")) for name in names]
    return ports


def write_variants(path, masters, ports, source):
    """Each L or SL cell as a shell around its RVT model."""
    missing = []
    with open(path, "w") as handle:
        handle.write(f"// written by scripts/scan_trace.py from the cell masters of {source}\n\n")
        for master in sorted(masters):
            match = re.match(r"(.*_ASAP7_75t_)(L|SL)$", master)
            if not match:
                continue
            base = match.group(1) + "R"
            if base not in ports:
                missing.append(master)
                continue
            pins = ports[base]
            handle.write(f"module {master} ({', '.join(name for name, _ in pins)});\n")
            for name, direction in pins:
                handle.write(f"  {direction} {name};\n")
            if pins:
                links = ", ".join(f".{name}({name})" for name, _ in pins)
                handle.write(f"  {base} rvt ({links});\n")
            handle.write("endmodule\n\n")
    return missing


def write_includes(directory, level, source, clocks, high):
    module = level.module
    chains = [level.chains[index] for index in sorted(level.chains)]
    width = len(module.bits(level.scan_in))
    note = f"// written by scripts/scan_trace.py from {source}\n"

    def table(values):
        return f"'{{{', '.join(values)}}}"

    routes = []
    for chain in chains:
        via = " ".join(chain["route"])
        routes.append(f'"{level.scan_in}[{chain["in"]}] -> {via + " -> " if via else ""}'
                      f'{level.scan_out}[{chain["out"]}]"')

    with open(os.path.join(directory, "scan_chains.svh"), "w") as handle:
        handle.write(note)
        handle.write(f'localparam string LEVEL = "{module.name}";\n')
        handle.write(f"localparam int SCAN_PORTS = {width};\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {max(chain['flops'] for chain in chains)};\n")
        handle.write(f"localparam int SCAN_IN [CHAINS] = {table([str(c['in']) for c in chains])};\n")
        handle.write(f"localparam int SCAN_OUT [CHAINS] = {table([str(c['out']) for c in chains])};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = {table([str(c['flops']) for c in chains])};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = "
                     f"{table([str(c['inversions'] % 2) for c in chains])};\n")
        handle.write(f"localparam string ROUTE [CHAINS] = '{{\n  {(',' + chr(10) + '  ').join(routes)}}};\n")

    connections = []
    for name in module.ports:
        direction = module.directions.get(name)
        if name == level.scan_in:
            value = "scan_in"
        elif name == level.scan_out:
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "clk"
        elif name in high:
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    with open(os.path.join(directory, "scan_dut.svh"), "w") as handle:
        handle.write(note)
        handle.write(f"  {module.name} dut (\n{(',' + chr(10)).join(connections)}\n  );\n")


def write_report(path, levels, source):
    with open(path, "w") as handle:
        handle.write(f"scan chains of {source}\n")
        for level in levels:
            handle.write(f"\n{level.module.name}: {len(level.chains)} chains, {len(level.flops)} scan flops\n")
            handle.write(f"{'in':>4} {'out':>4} {'flops':>6} {'inv':>4} {'latches':>8}  route\n")
            for index in sorted(level.chains):
                chain = level.chains[index]
                handle.write(f"{chain['in']:>4} {chain['out']:>4} {chain['flops']:>6} "
                             f"{chain['inversions'] % 2:>4} {chain['latches']:>8}  {' '.join(chain['route'])}\n")
            for error in level.errors:
                handle.write(f"error: {error}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block that the top instantiates, traced first")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[], help="input driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="input held high")
    parser.add_argument("--spread", action="append", default=[], metavar="MODULE=FLOPS",
                        help="largest difference in length between a module's chains")
    parser.add_argument("--block-limit", action="store_true", help="own chains no longer than a block's longest")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    levels = []
    blocks = {}
    masters = set()
    sources = []
    try:
        for item in args.block:
            name, path = item.split("=", 1)
            modules = read_modules(path)
            if name not in modules:
                raise TraceError(f"{path} holds no module {name}")
            blocks[name] = Level(modules[name], args.scan_in, args.scan_out, {})
            levels.append(blocks[name])
            masters.update(master for master, _ in modules[name].instances.values())
            sources.append(path)

        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise TraceError(f"{args.netlist} holds no module {args.top}")
        top = Level(modules[args.top], args.scan_in, args.scan_out, blocks)
        levels.append(top)
        masters.update(master for master, _ in modules[args.top].instances.values())
        sources.insert(0, args.netlist)
    except (OSError, TraceError) as error:
        print(f"scan trace: {error}", file=sys.stderr)
        return 1

    spreads = dict(item.split("=", 1) for item in args.spread)
    for level in levels:
        if not level.errors:
            spread = spreads.get(level.module.name)
            level.errors = check_plan(level, None if spread is None else int(spread),
                                      args.block_limit and level.blocks)

    source = " and ".join(sources)
    print(f"scan chains of {source}")
    write_report(os.path.join(args.out, "chains.rpt"), levels, source)
    failed = [f"{level.module.name}: {error}" for level in levels for error in level.errors]
    for error in failed:
        print(f"scan trace: {error}", file=sys.stderr)
    if failed:
        return 1

    ports = model_ports(args.models)
    missing = write_variants(os.path.join(args.out, "cell_variants.v"),
                             masters - set(blocks) - {args.top}, ports, source)
    if missing:
        print(f"scan trace: no RVT model for {', '.join(missing)}", file=sys.stderr)
        return 1
    write_includes(args.out, top, source, set(args.clock), set(args.high))

    for level in levels:
        lengths = [level.chains[index]["flops"] for index in sorted(level.chains)]
        print(f"{level.module.name}: {len(lengths)} chains, {len(level.flops)} scan flops, "
              f"lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
