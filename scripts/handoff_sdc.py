#!/usr/bin/env python3
"""Standalone hand-off constraints, with the port budgets resolved on the routed layout."""

import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys

CORNERS = (("slow", "ss"), ("typical", "tt"), ("fast", "ff"))

# what the timer writes back, and the order of the hand-off's sections
SECTIONS = (
    ("clocks", ("create_clock", "set_clock_uncertainty", "set_propagated_clock")),
    ("on-chip variation", ("set_timing_derate",)),
    ("case analysis", ("set_case_analysis",)),
    ("drivers and loads", ("set_driving_cell", "set_load")),
    ("port budgets", ("set_input_delay", "set_output_delay")),
)
COMMANDS = {command for _, commands in SECTIONS for command in commands}

# the only object queries that a hand-off line may hold
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_lib_cells"}

NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?$")


class HandoffError(Exception):
    pass


def tokens(text, where):
    """Words of one Tcl command; braced and bracketed words are kept whole."""
    found = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text[index] in "{[":
            opening = text[index]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while index < len(text):
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise HandoffError(f"{where}: unbalanced {opening}")
            index += 1
            if index < len(text) and not text[index].isspace():
                raise HandoffError(f"{where}: text right after {closing}")
        else:
            while index < len(text) and not text[index].isspace():
                if text[index] in "{}[]$;\\\"":
                    raise HandoffError(f"{where}: '{text[index]}' in a bare word")
                index += 1
        found.append(text[start:index])
    return found


def query(word, where):
    """(command, names) of a bracketed object query such as [get_ports {a b}]."""
    if not (word.startswith("[") and word.endswith("]")):
        return None
    inner = tokens(word[1:-1], where)
    if len(inner) != 2 or inner[0] not in QUERIES:
        raise HandoffError(f"{where}: query {word} is not one of {sorted(QUERIES)} with one name list")
    names = inner[1]
    if names.startswith("{"):
        names = names[1:-1]
    return inner[0], names.split()


def commands(text, where):
    """Each command of an SDC as a list of words; continued lines are joined."""
    found = []
    pending = ""
    for number, line in enumerate(text.split("\n"), 1):
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = pending + line
        pending = ""
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        found.append((number, tokens(stripped, f"{where} line {number}")))
    if pending:
        raise HandoffError(f"{where} ends inside a continued line")
    return found


def number_text(word):
    return f"{float(word):.6f}".rstrip("0").rstrip(".") if NUMBER.match(word) else word


def records(text, where):
    """The timer's written constraints as (command, words, target kind, names, clock, reference)."""
    found = []
    for number, words in commands(text, where):
        line = f"{where} line {number}"
        command = words[0]
        if command == "current_design":
            continue
        if command not in COMMANDS:
            raise HandoffError(f"{line}: {command} has no place in the hand-off")
        target = None
        names = []
        last = query(words[-1], line) if len(words) > 1 else None
        if last and last[0] in ("get_ports", "get_clocks"):
            target, names = last
            words = words[:-1]
        elif command == "set_clock_uncertainty":
            target, names = "get_clocks", [words[-1]]
            words = words[:-1]
        clock = None
        reference = None
        kept = [command]
        position = 1
        while position < len(words):
            word = words[position]
            if word == "-reference_pin":
                pins = query(words[position + 1], line)
                if not pins or pins[0] != "get_pins" or len(pins[1]) != 1:
                    raise HandoffError(f"{line}: a reference that is not one pin")
                reference = pins[1][0]
                kept.append("-reference_pin")
                kept.append(None)
                position += 2
                continue
            if word == "-clock":
                clocks = query(words[position + 1], line)
                if not clocks or clocks[0] != "get_clocks" or len(clocks[1]) != 1:
                    raise HandoffError(f"{line}: a delay that is not against one clock")
                clock = clocks[1][0]
            objects = query(word, line)
            if objects and objects[0] == "get_lib_cells":
                # the integrator's library may carry another name
                word = "[get_lib_cells {%s}]" % " ".join("*/" + name.split("/")[-1] for name in objects[1])
            kept.append(number_text(word))
            position += 1
        found.append((command, tuple(kept), target, names, clock, reference))
    return found


def read_arrivals(path):
    """The ports by direction, and {clock: {register clock pin: (early, late)}} in ps."""
    ports = {}
    arrivals = {}
    with open(path) as data:
        for number, line in enumerate(data, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "port" and words[2] in ("input", "output"):
                ports[words[1]] = words[2]
            elif len(words) == 5 and words[0] == "arrival":
                arrivals.setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
            else:
                raise HandoffError(f"{path} line {number}: not understood: {line.strip()}")
    return ports, arrivals


def resolve(arguments, level, mode, tag):
    """One corner in the timer; returns the constraints as it resolved them, the ports and the arrivals."""
    stem = os.path.join(arguments.work, f"{level}.{mode}.{tag}")
    for suffix in (".sdc", ".arrivals", ".log"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, LEVEL=level, CORNER=tag, OUT=stem,
                       NETLIST=os.path.join(arguments.handoff, f"{level}.{arguments.commit}.v"),
                       SPEF=os.path.join(arguments.handoff, f"{level}.{arguments.commit}.spef"),
                       CONSTRAINTS=os.path.join(arguments.constraints, f"{level}.{mode}.sdc"),
                       SLICE_LIB=os.path.join(arguments.handoff, f"hiz_slice.{tag}.{arguments.commit}.lib"))
    command = arguments.sta.split() + ["-no_init", "-exit", os.path.join(os.path.dirname(__file__), "handoff_sdc.tcl")]
    with open(stem + ".log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise HandoffError(f"{level} {mode} {tag}: the timer timed out after {arguments.timeout} s")
    if result.returncode != 0 or not os.path.exists(stem + ".arrivals"):
        raise HandoffError(f"{level} {mode} {tag}: the timer ended with exit {result.returncode}, see {stem}.log")
    with open(stem + ".sdc") as data:
        written = records(data.read(), stem + ".sdc")
    return (written, *read_arrivals(stem + ".arrivals"))


def reference(clock, resolved, corners):
    """The register for all corners, and its largest gap in ps to the one resolved at each corner."""
    # Alone at a corner, as the sign-off reads them, the constraints pick the
    # register nearest that corner's mean clock arrival. Latencies do not
    # scale alike from corner to corner, so each corner may pick another
    # register, while an SDC holds one reference pin, whose arrival the
    # integrator's timer takes at each corner. The register taken is the one
    # whose early and late arrival at SS, TT and FF comes nearest those of the
    # register resolved at that corner.
    candidates = None
    for tag, (_, _, arrivals) in corners:
        if resolved[tag] not in arrivals.get(clock, {}):
            raise HandoffError(f"no {clock} arrival at {resolved[tag]} at {tag}")
        found = set(arrivals[clock])
        candidates = found if candidates is None else candidates & found

    def gap(pin):
        return max(abs(arrivals[clock][pin][side] - arrivals[clock][resolved[tag]][side])
                   for tag, (_, _, arrivals) in corners for side in (0, 1))

    best = min(sorted(candidates), key=gap)
    return best, gap(best)


def ports_text(names, ports):
    """Port names, a whole bus as NAME[*]."""
    buses = {}
    for port in ports:
        match = re.fullmatch(r"(.+)\[\d+\]", port)
        if match:
            buses.setdefault(match.group(1), set()).add(port)
    chosen = set(names)
    words = []
    done = set()
    for name in names:
        match = re.fullmatch(r"(.+)\[\d+\]", name)
        if match and buses[match.group(1)] <= chosen:
            if match.group(1) not in done:
                words.append(match.group(1) + "[*]")
                done.add(match.group(1))
        else:
            words.append(name)
    expanded = {port for port in ports for word in words if fnmatch.fnmatchcase(port, word.replace("[", "[[]"))}
    if expanded != chosen:
        raise HandoffError(f"port list {' '.join(words)} does not match exactly its {len(chosen)} ports")
    return words


def wrapped(head, words):
    """A command on one line, or its port list on lines of its own."""
    line = f"{head} [get_ports {{{' '.join(words)}}}]"
    if len(line) <= 110:
        return line
    lines = [f"{head} [get_ports {{ \\"]
    line = " "
    for word in words:
        if len(line) + len(word) > 108:
            lines.append(line + " \\")
            line = " "
        line += " " + word
    lines.append(line + "}]")
    return "\n".join(lines)


def render(level, mode, commit, constraints, corners):
    """The hand-off SDC of one level and mode from its three corners, and each clock's reference."""
    first_tag, (first, ports, _) = corners[0]
    shape = [record[:5] for record in first]
    resolved = {}
    for tag, (written, corner_ports, _) in corners:
        if corner_ports != ports:
            raise HandoffError(f"{level} {mode}: the ports at {tag} differ from those at {first_tag}")
        for one, other in zip(shape, written):
            if one != other[:5]:
                raise HandoffError(f"{level} {mode}: at {tag} the constraints differ from those at {first_tag} "
                                   f"in more than reference pins: {' '.join(word or 'REF' for word in other[1])}")
        if len(written) != len(shape):
            raise HandoffError(f"{level} {mode}: {len(written)} constraints at {tag}, {len(shape)} at {first_tag}")
        for command, words, target, names, clock, pin in written:
            if command in ("set_input_delay", "set_output_delay"):
                resolved.setdefault(clock, {}).setdefault(tag, set()).add(pin)

    references = {}
    for clock, by_corner in sorted(resolved.items()):
        pins = {}
        for tag, found in by_corner.items():
            if len(found) != 1:
                raise HandoffError(f"{level} {mode}: the budgets of {clock} count from {len(found)} references at {tag}")
            pins[tag] = next(iter(found))
        if set(pins.values()) == {None}:
            references[clock] = {"pin": None, "gap_ps": 0.0, "resolved": pins}
        elif None in pins.values():
            raise HandoffError(f"{level} {mode}: {clock} has a reference register at some corners only")
        else:
            pin, gap = reference(clock, pins, corners)
            references[clock] = {"pin": pin, "gap_ps": gap, "resolved": pins}

    # commands of equal options are joined, their ports or clocks listed once
    groups = {}
    for command, words, target, names, clock, pin in first:
        words = tuple(references[clock]["pin"] if word is None else word for word in words)
        groups.setdefault((command, words, target), []).extend(names)

    tags = " ".join(tag.upper() for tag, _ in corners)
    lines = [f"# {level} constraints, mode {mode}, corner {tags}, commit {commit}, written by scripts/handoff_sdc.py "
             f"from {constraints} on the routed layout",
             "set_units -time ps -capacitance fF"]
    for title, members in SECTIONS:
        lines += ["", f"# {title}"]
        if title == "port budgets":
            for clock, choice in references.items():
                if choice["pin"] is None:
                    lines.append(f"# {clock} reaches no register on its rising edge in this mode, so its budgets "
                                 f"count from the clock's edge")
                else:
                    lines.append(f"# {clock} counts from the register nearest its mean clock arrival at {tags}")
        section = [(key, names) for key, names in groups.items() if key[0] in members]
        for (command, words, target), names in sorted(section, key=lambda item: members.index(item[0][0])):
            parts = []
            for position, word in enumerate(words):
                if words[position - 1] == "-reference_pin":
                    word = f"[get_pins {{{word}}}]"
                parts.append(word)
            head = " ".join(parts)
            if target is None:
                lines.append(head)
            elif target == "get_clocks":
                lines.append(f"{head} [get_clocks {{{' '.join(names)}}}]")
            else:
                lines.append(wrapped(head, ports_text(names, ports)))
    return "\n".join(lines) + "\n", references


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="folder of the hand-off's netlists, SPEF and slice views")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    jobs = [(level, mode, tag) for level in arguments.level for mode in arguments.mode for _, tag in CORNERS]
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(resolve, arguments, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except (HandoffError, OSError, ValueError) as error:
                failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"handoff sdc: {failure}")
        return 1

    summary = {}
    for level in arguments.level:
        for mode in arguments.mode:
            constraints = os.path.join(arguments.constraints, f"{level}.{mode}.sdc")
            # one SDC a corner, since the register nearest the mean clock arrival differs from corner
            # to corner, and no single register came within 1 ps of all three for axi_clk
            for _, tag in CORNERS:
                try:
                    text, references = render(level, mode, arguments.commit, constraints,
                                              [(tag, results[level, mode, tag])])
                except HandoffError as error:
                    print(f"handoff sdc: {error}")
                    return 1
                path = os.path.join(arguments.handoff, f"{level}.{mode}.{tag}.{arguments.commit}.sdc")
                with open(path + ".new", "w") as out:
                    out.write(text)
                os.replace(path + ".new", path)
                summary[f"{level}.{mode}.{tag}"] = references
                for clock, choice in references.items():
                    if choice["pin"] is None:
                        print(f"handoff sdc {level} {mode} {tag} {clock}: no reference register, "
                              f"budgets from the clock edge")
                        continue
                    print(f"handoff sdc {level} {mode} {tag} {clock}: {choice['pin']}")
    with open(os.path.join(arguments.work, "references.json"), "w") as out:
        json.dump(summary, out, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
