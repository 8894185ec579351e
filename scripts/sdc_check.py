#!/usr/bin/env python3
"""Hand-off SDC against the project's constraints: worst setup and hold slack in a fresh timer."""

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys

from handoff_sdc import COMMANDS, CORNERS, QUERIES, HandoffError, commands, query

# plain SDC of the hand-off: what the generator writes, and nothing that runs code or reads a file
PLAIN = COMMANDS | {"set_units"}
SLACK = re.compile(r"slack (ss|tt|ff) (setup|hold) (-?\d+\.\d+) (\S+)$")
PORT = re.compile(r"port (ss|tt|ff) (\S+) (\S+) (\S+)$")


def plain_sdc(path, level, mode, commit):
    """Reasons why a hand-off SDC is not plain SDC that stands alone; empty if it is."""
    problems = []
    with open(path) as data:
        text = data.read()
    first = text.split("\n", 1)[0]
    for word in (f"# {level} ", f"mode {mode}", f"commit {commit}", "scripts/handoff_sdc.py"):
        if word not in first:
            problems.append(f"first line does not name '{word.strip()}': {first}")
    try:
        for number, words in commands(text, path):
            if words[0] not in PLAIN:
                problems.append(f"line {number}: {words[0]} is not a hand-off command")
            for word in words[1:]:
                if word.startswith("["):
                    query(word, f"{path} line {number}")
                elif word.startswith("/") or "sdc.tcl" in word:
                    problems.append(f"line {number}: {word} names a file")
    except HandoffError as error:
        problems.append(str(error))
    return problems


def read(arguments, level, mode, tag, reading):
    """One reading in a fresh timer; returns {kind: (slack, end)} and {port: (setup, hold)}."""
    handoff = os.path.abspath(arguments.handoff)
    name = f"{level}.{mode}.{tag}.{reading}"
    log_path = os.path.join(os.path.abspath(arguments.out), name + ".log")
    files = {"NETLIST": f"{level}.{arguments.commit}.v", "SPEF": f"{level}.{arguments.commit}.spef",
             "SLICE_LIB": f"hiz_slice.{tag}.{arguments.commit}.lib"}
    if reading == "flow":
        files = {key: os.path.join(handoff, path) for key, path in files.items()}
        files["SDC"] = os.path.join(arguments.constraints, f"{level}.{mode}.sdc")
        directory = os.getcwd()
    else:
        # the hand-off reading runs in the hand-off's folder, on its own files
        files["SDC"] = f"{level}.{mode}.{tag}.{arguments.commit}.sdc"
        directory = handoff
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, LEVEL=level, CORNER=tag,
                       READING=reading, **files)
    command = arguments.sta.split() + ["-no_init", "-exit", os.path.abspath(os.path.join(
        os.path.dirname(__file__), "sdc_slack.tcl"))]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=directory, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise HandoffError(f"{name}: the timer timed out after {arguments.timeout} s")
    with open(log_path) as log:
        lines = log.read().split("\n")
    found = {}
    ports = {}
    for line in lines:
        match = SLACK.match(line)
        if match and match.group(1) == tag:
            found[match.group(2)] = (float(match.group(3)), match.group(4))
        match = PORT.match(line)
        if match and match.group(1) == tag:
            try:
                ports[match.group(2)] = (float(match.group(3)), float(match.group(4)))
            except ValueError:
                raise HandoffError(f"{name}: port slack not understood: {line}")
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise HandoffError(f"{name}: the timer ended with exit {result.returncode}: "
                           f"{errors[-1] if errors else 'see ' + log_path}")
    for kind in ("setup", "hold"):
        if kind not in found:
            raise HandoffError(f"{name}: no worst {kind} slack in {log_path}")
    if not ports:
        raise HandoffError(f"{name}: no port slack in {log_path}")
    return found, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="folder of the hand-off files")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    # files, and the hand-off SDC as plain SDC
    for level in arguments.level:
        names = [f"{level}.{arguments.commit}.v", f"{level}.{arguments.commit}.spef"]
        names += [f"{level}.{mode}.{tag}.{arguments.commit}.sdc" for mode in arguments.mode for _, tag in CORNERS]
        if level != "hiz_slice":
            names += [f"hiz_slice.{tag}.{arguments.commit}.lib" for _, tag in CORNERS]
        for name in names:
            if not os.path.isfile(os.path.join(arguments.handoff, name)):
                failures.append(f"missing {os.path.join(arguments.handoff, name)}")
        for mode in arguments.mode:
            path = os.path.join(arguments.constraints, f"{level}.{mode}.sdc")
            if not os.path.isfile(path):
                failures.append(f"missing {path}")
            for _, tag in CORNERS:
                path = os.path.join(arguments.handoff, f"{level}.{mode}.{tag}.{arguments.commit}.sdc")
                if os.path.isfile(path):
                    failures += [f"{path}: {problem}" for problem in plain_sdc(path, level, mode, arguments.commit)]
    if failures:
        for failure in failures:
            print(f"SDC CHECK FAIL: {failure}")
        return 1

    # every corner in a session of its own, as the sign-off reads them
    jobs = [(level, mode, tag, reading) for level in arguments.level for mode in arguments.mode
            for _, tag in CORNERS for reading in ("flow", "handoff")]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(read, arguments, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except (HandoffError, OSError) as error:
                failures.append(str(error))

    # table
    lines = [f"{'level':<12} {'mode':<6} {'corner':<6} {'setup flow':>11} {'hand-off':>9} {'diff':>6}"
             f" {'hold flow':>10} {'hand-off':>9} {'diff':>6}  worst setup end, worst hold end (flow)"]
    table = []
    port_lines = [f"{'level':<12} {'mode':<6} {'corner':<6} {'ports':>5} {'largest':>8}  at"]
    for level in arguments.level:
        for mode in arguments.mode:
            for _, tag in CORNERS:
                flow, flow_ports = results.get((level, mode, tag, "flow"), ({}, {}))
                handoff, handoff_ports = results.get((level, mode, tag, "handoff"), ({}, {}))
                if len(flow) != 2 or len(handoff) != 2:
                    lines.append(f"{level:<12} {mode:<6} {tag:<6} no figures")
                    failures.append(f"{level} {mode} {tag}: no figures from both readings")
                    continue
                row = {"level": level, "mode": mode, "corner": tag}
                text = f"{level:<12} {mode:<6} {tag:<6}"
                for kind in ("setup", "hold"):
                    difference = handoff[kind][0] - flow[kind][0]
                    row[kind] = {"flow_ps": flow[kind][0], "handoff_ps": handoff[kind][0],
                                 "flow_end": flow[kind][1], "handoff_end": handoff[kind][1]}
                    text += f" {flow[kind][0]:>10.2f} {handoff[kind][0]:>9.2f} {difference:>6.2f}"
                    if abs(difference) > arguments.tolerance_ps:
                        failures.append(f"{level} {mode} {tag} worst {kind} slack {handoff[kind][0]:.2f} ps "
                                        f"from the hand-off, {flow[kind][0]:.2f} ps from the constraints, "
                                        f"{difference:+.2f} ps")
                text += f"  {flow['setup'][1]}, {flow['hold'][1]}"
                lines.append(text)
                table.append(row)

                # the worst slack through every port, so that a budget off the worst path counts too
                if set(flow_ports) != set(handoff_ports):
                    failures.append(f"{level} {mode} {tag}: the readings time other ports")
                    continue
                largest = (0.0, "", "")
                over = []
                for port in sorted(flow_ports):
                    for kind, one, other in zip(("setup", "hold"), flow_ports[port], handoff_ports[port]):
                        if math.isinf(one) or math.isinf(other):
                            difference = 0.0 if one == other else math.inf
                        else:
                            difference = other - one
                        if abs(difference) > abs(largest[0]):
                            largest = (difference, port, kind)
                        if abs(difference) > arguments.tolerance_ps:
                            over.append(f"{port} {kind} {difference:+.2f}")
                row["ports"] = {"count": len(flow_ports), "largest_ps": largest[0], "largest_at": largest[1:],
                                "over": over}
                port_lines.append(f"{level:<12} {mode:<6} {tag:<6} {len(flow_ports):>5} {largest[0]:>+8.2f}  "
                                  f"{largest[1]} {largest[2]}".rstrip() + f"  {len(over)} over")
                if over:
                    failures.append(f"{level} {mode} {tag}: {len(over)} port slacks differ by more than "
                                    f"{arguments.tolerance_ps:g} ps, the most {largest[0]:+.2f} ps at "
                                    f"{largest[1]} {largest[2]}")
    lines += ["", "worst slack through each port, hand-off less flow"] + port_lines
    lines.append(f"slack in ps, tolerance {arguments.tolerance_ps:g} ps")
    with open(os.path.join(arguments.out, "report.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "report.json"), "w") as out:
        json.dump({"rows": table, "failures": failures, "tolerance_ps": arguments.tolerance_ps}, out, indent=1)
    print("\n".join(lines))
    for failure in sorted(failures):
        print(f"SDC CHECK FAIL: {failure}")
    if failures:
        return 1
    print("SDC CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
