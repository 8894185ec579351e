#!/usr/bin/env python3
"""Verilog models of the standard cells that netlists use, from the functions in their Liberty files."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\)\s*;)?')
KEPT = {"cell", "pin", "ff", "latch"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path, wanted):
    """Pins, functions and state groups of the wanted cells in one Liberty file."""
    cells = {}
    stack = []
    pending = ""
    with open_text(path) as lib:
        for line in lib:
            if line.rstrip().endswith("\\"):
                pending += line.rstrip()[:-1]
                continue
            line = pending + line
            pending = ""
            skipping = any(kind is None for kind, _ in stack)
            group = GROUP.match(line)
            if group and not skipping:
                kind, name = group.groups()
                if kind == "library":
                    stack.append(("library", None))
                    continue
                if kind in KEPT and (kind != "cell" or name in wanted):
                    if kind == "cell":
                        target = {"name": name, "pins": {}, "ff": None, "latch": None, "icg": None}
                        cells[name] = target
                    elif kind == "pin":
                        target = {"name": name}
                        stack[-1][1]["pins"][name] = target
                    else:
                        target = {"names": [part.strip() for part in name.split(",")]}
                        stack[-1][1][kind] = target
                    stack.append((kind, target))
                    continue
            attribute = ATTRIBUTE.match(line)
            if attribute and stack and not skipping:
                key, value = attribute.groups()
                kind, target = stack[-1]
                if kind == "cell" and key == "clock_gating_integrated_cell":
                    target["icg"] = value
                elif kind in KEPT:
                    target[key] = value
            stack.extend([(None, None)] * line.count("{"))
            for _ in range(line.count("}")):
                stack.pop()
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    return cells


def expression(function):
    if not re.fullmatch(r"[\w\s()!*+^&|]+", function):
        raise ValueError(f"function {function!r} has an operator this script does not know")
    # an AND written as a space is legal Liberty, and would be misread here
    if re.search(r"[\w)]\s+[\w(!]", function):
        raise ValueError(f"function {function!r} has an AND written as a space")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def model(cell):
    pins = cell["pins"]
    ports = [name for name, pin in pins.items() if pin.get("direction") in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for name in ports:
        lines.append(f"  {pins[name]['direction']} {name};")
    if not ports:
        lines.append("endmodule")
        return lines

    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell['name']}: clock gate of kind {cell['icg']}")
        clock = [n for n, p in pins.items() if p.get("clock_gate_clock_pin") == "true"]
        enables = [n for n, p in pins.items()
                   if p.get("clock_gate_enable_pin") == "true" or p.get("clock_gate_test_pin") == "true"]
        output = [n for n, p in pins.items() if p.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(output) != 1 or not enables:
            raise ValueError(f"{cell['name']}: clock gate pins not found")
        lines += [
            "  reg enabled;",
            "  always_latch begin",
            f"    if (!{clock[0]}) enabled = {' | '.join(enables)};",
            "  end",
            f"  assign {output[0]} = {clock[0]} & enabled;",
        ]
    elif cell["ff"]:
        state = cell["ff"]
        true_name, false_name = state["names"]
        clock = expression(state["clocked_on"])
        events = ["posedge clocked"]
        body = f"{true_name} <= {expression(state['next_state'])};"
        lines += [f"  reg {true_name};", f"  wire {false_name} = ~{true_name};", f"  wire clocked = {clock};"]
        if "preset" in state:
            lines.append(f"  wire preset = {expression(state['preset'])};")
            events.append("posedge preset")
            body = f"if (preset) {true_name} <= 1'b1; else {body}"
        if "clear" in state:
            lines.append(f"  wire clear = {expression(state['clear'])};")
            events.append("posedge clear")
            body = f"if (clear) {true_name} <= 1'b0; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    elif cell["latch"]:
        state = cell["latch"]
        true_name, false_name = state["names"]
        lines += [
            f"  reg {true_name};",
            f"  wire {false_name} = ~{true_name};",
            "  always_latch begin",
            f"    if ({expression(state['enable'])}) {true_name} = {expression(state['data_in'])};",
            "  end",
        ]

    for name in ports:
        pin = pins[name]
        if pin["direction"] != "output" or (cell["icg"] and pin.get("clock_gate_out_pin") == "true"):
            continue
        if "function" not in pin:
            raise ValueError(f"{cell['name']}/{name}: output without a function")
        lines.append(f"  assign {name} = {expression(pin['function'])};")
    lines.append("endmodule")
    return lines


def used_cells(netlists, known_modules):
    """Cells with connections, and cells only ever placed without any (fill, decap, taps)."""
    connected = set()
    bare = set()
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    (bare if match.group(3) else connected).add(match.group(1))
    return connected - known_modules, bare - connected - known_modules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="modules described elsewhere")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    known = set(args.skip)
    for path in args.netlist:
        with open(path) as netlist:
            known |= set(re.findall(r"^\s*module\s+(\w+)", netlist.read(), re.M))
    wanted, bare = used_cells(args.netlist, known)

    cells = {}
    try:
        for path in args.liberty:
            cells.update(read_cells(path, wanted))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    missing = sorted(wanted - set(cells))
    bare -= set(cells)
    if missing:
        print(f"FAIL no Liberty cell for {', '.join(missing)}", file=sys.stderr)
        return 1

    text = ["// written by scripts/liberty_cells.py from " + " ".join(sorted(args.liberty))]
    try:
        for name in sorted(cells):
            text += model(cells[name])
    except (KeyError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    for name in sorted(bare):
        text += [f"module {name} ();", "endmodule"]

    # an unchanged file keeps its date, so that the bench is not rebuilt for nothing
    text = "\n".join(text) + "\n"
    try:
        with open(args.out) as previous:
            unchanged = previous.read() == text
    except OSError:
        unchanged = False
    if not unchanged:
        with open(args.out, "w") as out:
            out.write(text)
    print(f"{len(cells)} cell models and {len(bare)} empty physical cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
