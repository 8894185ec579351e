#!/usr/bin/env python3
"""Full-load power of the top and of each slice by unit, by group and by threshold flavour."""

import argparse
import collections
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_table  # noqa: E402
from power_ratios import STA_WARNINGS, CheckError, digests, run_command, vcd_span_ps  # noqa: E402

SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
LEVELS = ("hiz_cluster",) + SLICES
MACROS = ("fakeregfile_128x64", "fakeram_256x128")
FIGURES = ("internal", "switching", "leakage", "total")

# a group's sum may differ from its level's total by this share at most
TOLERANCE = 0.001

# groups in the order that they are tried: the first whose rule matches takes the cell
GROUPS = (
    ("clock network", lambda name, master: re.match(r"clkbuf_|clkdelay_", name) or master.startswith("ICG")),
    ("registers", lambda name, master: re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", master)),
    ("hold buffers", lambda name, master: re.fullmatch(r"hold\d+", name)),
    ("port drivers", lambda name, master: re.fullmatch(r"(input|output)\d+", name)),
    ("repair buffers", lambda name, master: re.fullmatch(r"(load_slew|rebuffer|max_length|wire|split)\d+", name)),
    ("combinational logic", lambda name, master: True),
)

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# fields after the keyword of each line of the tool's report
REPORT_FIELDS = {"tool_group": 5, "level": 5, "cell": 6, "macro": 6, "clock_pin": 5, "area": 2, "physical": 1,
                 "activity_pins": 2, "seconds": 8}


def add(left, right):
    return [a + b for a, b in zip(left, right)]


def read_report(path):
    report = {"tool_groups": {}, "levels": {}, "cells": {}, "macros": {}, "clock_pins": {}, "areas": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            key, values = fields[0], fields[1:]
            if key in ("libraries", "parasitics"):
                report.setdefault(key, []).append(" ".join(values))
                continue
            if key not in REPORT_FIELDS or len(values) != REPORT_FIELDS[key]:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
            try:
                if key == "tool_group":
                    report["tool_groups"][values[0]] = [float(value) for value in values[1:]]
                elif key == "level":
                    report["levels"][values[0]] = [float(value) for value in values[1:]]
                elif key in ("cell", "macro"):
                    if values[0] in report["cells"] or values[0] in report["macros"]:
                        raise CheckError(f"{path}:{number}: {values[0]} listed twice")
                    report[key + "s"][values[0]] = (values[1], [float(value) for value in values[2:]])
                elif key == "clock_pin":
                    report["clock_pins"][values[0]] = [float(value) for value in values[1:]]
                elif key == "area":
                    report["areas"][values[0]] = float(values[1])
                elif key == "physical":
                    report["physical"] = int(values[0])
                elif key == "activity_pins":
                    report["activity_pins"] = (int(values[0]), int(values[1]))
                else:
                    report["seconds"] = dict(zip(values[0::2], (int(value) for value in values[1::2])))
            except ValueError:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    missing = [key for key in ("activity_pins", "physical", "seconds", "libraries", "parasitics") if key not in report]
    if missing or sorted(report["levels"]) != list(SLICES) or "total" not in report["tool_groups"]:
        raise CheckError(f"{path}: incomplete, no {', '.join(missing) or 'level or total line'}")
    return report


def ratio_inputs(args):
    """The power ratios' full-load window and macro estimates, checked against the layouts and the dump."""
    summary_path = os.path.join(args.power, "summary.json")
    vcd = os.path.join(args.power, "workload.vcd")
    for path in (summary_path, vcd):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing; make power-ratios writes it")
    with open(summary_path) as text:
        summary = json.load(text)
    try:
        workload = summary["results"]["workload"]
        recorded = summary["layouts"]
        from_ns, to_ns = workload["window_ns"]
        clocks = workload["clocks"]
        levels_mw = workload["levels_mw"]
        macros = {name: macro["mw_estimate"] for name, macro in workload["macros"].items()}
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{summary_path}: no full-load window, levels or macro estimates")
    if summary.get("failures"):
        raise CheckError(f"{summary_path}: the power ratios failed: {summary['failures']}")

    # the dump must come from the layouts that are analysed here
    present = digests(args.layouts)
    for path, digest in present.items():
        tail = "/".join(path.split("/")[-2:])
        matches = [value for key, value in recorded.items() if key.endswith("/" + tail)]
        if matches != [digest]:
            raise CheckError(f"{path} differs from the layout that {summary_path} was made from")

    first, last = vcd_span_ps(vcd)
    half_ps = (to_ns - from_ns) / clocks * 500
    if abs(first - from_ns * 1000) > 1 or last < to_ns * 1000 - half_ps:
        raise CheckError(f"{vcd} spans {first} to {last} ps, the window {from_ns * 1000:.0f} to {to_ns * 1000:.0f} ps")
    return {"vcd": vcd, "window_ns": [from_ns, to_ns], "clocks": clocks, "levels_mw": levels_mw,
            "macro_mw": macros, "digests": present}


def group_of(name, master):
    for group, rule in GROUPS:
        if rule(name, master):
            return group
    raise CheckError(f"{name}: no group")


def unit_label(unit, level):
    if level == "hiz_cluster" and unit in SLICES:
        return f"delivery to {unit}"
    if unit == level:
        return "level registers"
    return unit


def classify(report, args):
    """Every standard cell of the report with its level, unit, group and flavour."""
    units = {}
    for module in ("hiz_cluster", "hiz_slice"):
        netlist, cells = cell_table.tally(f"{args.build}/{module}/final.v", None)
        units[module] = {name: cell["unit"] for name, cell in cells.items() if cell["group"] == "standard"}

    rows = []
    seen = {level: set() for level in LEVELS}
    for full_name, (master, figures) in report["cells"].items():
        level, _, local = full_name.partition("/")
        if level not in SLICES or not local:
            level, local = "hiz_cluster", full_name
        module = "hiz_cluster" if level == "hiz_cluster" else "hiz_slice"
        if local not in units[module]:
            raise CheckError(f"{full_name}: not a standard cell of the {module} netlist")
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise CheckError(f"{full_name}: {master} has no threshold flavour")
        if master not in report["areas"]:
            raise CheckError(f"{full_name}: no area for {master}")
        seen[level].add(local)
        rows.append({"name": full_name, "level": level, "master": master, "figures": figures,
                     "unit": unit_label(units[module][local], level), "group": group_of(local, master),
                     "flavour": FLAVOURS[flavour.group(1)], "area": report["areas"][master],
                     "clock_pin": report["clock_pins"].get(full_name)})
    for level in LEVELS:
        module = "hiz_cluster" if level == "hiz_cluster" else "hiz_slice"
        absent = set(units[module]) - seen[level]
        if absent:
            raise CheckError(f"{level}: {len(absent)} standard cells of the netlist have no power, "
                             f"{sorted(absent)[:3]}")
    registers = [row for row in rows if row["group"] == "registers"]
    unpinned = [row["name"] for row in registers if row["clock_pin"] is None]
    if unpinned or len(report["clock_pins"]) != len(registers):
        raise CheckError(f"clock pin figures for {len(report['clock_pins'])} of {len(registers)} registers, "
                         f"none for {unpinned[:3]}")
    return rows


def level_totals(report):
    """Standard-cell power of each level as the power ratios take it: macros left out."""
    macro_sums = {level: [0.0] * 4 for level in LEVELS}
    for name, (master, figures) in report["macros"].items():
        if master not in MACROS:
            raise CheckError(f"{name}: {master} is not a memory of the specification")
        level = name.split("/")[0] if name.split("/")[0] in SLICES else "hiz_cluster"
        macro_sums[level] = add(macro_sums[level], figures)
    totals = {}
    top = report["tool_groups"]["total"]
    for level in SLICES:
        whole = report["levels"][level]
        totals[level] = [a - b for a, b in zip(whole, macro_sums[level])]
        top = [a - b for a, b in zip(top, whole)]
    totals["hiz_cluster"] = [a - b for a, b in zip(top, macro_sums["hiz_cluster"])]
    return {level: totals[level] for level in LEVELS}, macro_sums


def tally(rows, key):
    sums = collections.OrderedDict()
    for row in rows:
        entry = sums.setdefault(row[key], {"cells": 0, "area": 0.0, "figures": [0.0] * 4, "clock_pin": 0.0})
        entry["cells"] += 1
        entry["area"] += row["area"]
        entry["figures"] = add(entry["figures"], row["figures"])
        if row["clock_pin"] is not None:
            entry["clock_pin"] += row["clock_pin"][0]
    return sums


def table(title, sums, total, order=None):
    lines = [title, f"{'':28} {'cells':>7} {'area um2':>9} {'internal':>9} {'switching':>9} {'leakage':>9} "
                    f"{'total':>9} {'share':>6}"]
    names = order or sorted(sums, key=lambda name: -sums[name]["figures"][3])
    for name in names:
        entry = sums.get(name, {"cells": 0, "area": 0.0, "figures": [0.0] * 4})
        figures = entry["figures"]
        lines.append(f"{name:28} {entry['cells']:7d} {entry['area']:9.1f} " + " ".join(f"{value:9.4f}" for value in figures)
                     + f" {figures[3] / total[3]:6.1%}")
    cells = sum(entry["cells"] for entry in sums.values())
    area = sum(entry["area"] for entry in sums.values())
    summed = [sum(entry["figures"][index] for entry in sums.values()) for index in range(4)]
    lines.append(f"{'sum':28} {cells:7d} {area:9.1f} " + " ".join(f"{value:9.4f}" for value in summed)
                 + f" {summed[3] / total[3]:6.1%}")
    return lines, summed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sta", required=True, help="the OpenSTA command")
    parser.add_argument("--build", default="build")
    parser.add_argument("--power", default=None, help="the power ratios' folder (default BUILD/power)")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", default=None, help="default POWER/breakdown")
    parser.add_argument("--script", default="scripts/power_breakdown.tcl")
    parser.add_argument("--reuse", action="store_true", help="read the tool's report already in --out")
    args = parser.parse_args()
    args.power = args.power or os.path.join(args.build, "power")
    args.out = args.out or os.path.join(args.power, "breakdown")
    args.layouts = [f"{args.build}/{module}/{view}" for module in ("hiz_slice", "hiz_cluster")
                    for view in ("final.v", "final.spef")]
    started = time.monotonic()
    report_path = os.path.join(args.out, "cells.rpt")
    sta_log = os.path.join(args.out, "sta.log")
    summary_path = os.path.join(args.out, "summary.txt")

    try:
        os.makedirs(args.out, exist_ok=True)
        for path in (summary_path, os.path.join(args.out, "summary.json")):
            if os.path.exists(path):
                os.remove(path)
        inputs = ratio_inputs(args)
        if not args.reuse:
            if os.path.exists(report_path):
                os.remove(report_path)
            env = dict(os.environ, PLATFORM_DIR=args.platform, BUILD=args.build, VCD=inputs["vcd"], REPORT=report_path)
            status = run_command(args.sta.split() + ["-no_splash", "-exit", args.script], sta_log, env=env,
                                 timeout=3600)
            if status != 0 or not os.path.isfile(report_path):
                raise CheckError(f"the power analysis failed (exit {status}), see {sta_log}")
        with open(sta_log) as log:
            warnings = STA_WARNINGS.findall(log.read())
        if warnings:
            raise CheckError(f"{len(warnings)} activity warnings from the power analysis, see {sta_log}")
        report = read_report(report_path)
        if digests(args.layouts) != inputs["digests"]:
            raise CheckError("a layout changed during the run")
        rows = classify(report, args)
        totals, macro_liberty = level_totals(report)
    except (CheckError, OSError, cell_table.NetlistError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1

    annotated, pins = report["activity_pins"]
    lines = [
        f"Full-load power at the typical corner (TT Liberty, RVT LVT SLVT), window {inputs['window_ns'][0]:.3f} "
        f"to {inputs['window_ns'][1]:.3f} ns ({inputs['clocks']} clocks), activity on {annotated} of {pins} pins, mW:",
        *[f"  {path} sha256 {digest[:16]}" for path, digest in inputs["digests"].items()],
        f"  {inputs['vcd']}",
        "",
    ]
    failures = []
    if annotated < pins:
        failures.append(f"activity on {annotated} of {pins} pins")

    data = {"layouts": inputs["digests"], "window_ns": inputs["window_ns"], "levels": {}}
    for level in LEVELS:
        level_rows = [row for row in rows if row["level"] == level]
        total = totals[level]
        lines.append(f"{level}: {len(level_rows)} standard cells, "
                     + ", ".join(f"{name} {value:.4f}" for name, value in zip(FIGURES, total)))
        units = tally(level_rows, "unit")
        unit_lines, unit_sum = table("by unit", units, total)
        groups = tally(level_rows, "group")
        group_lines, group_sum = table("by group", groups, total, [group for group, rule in GROUPS])
        flavours = tally(level_rows, "flavour")
        flavour_lines, flavour_sum = table("by threshold flavour", flavours, total, list(FLAVOURS.values()))
        clock_pins = groups["registers"]["clock_pin"]
        lines += unit_lines + [""] + group_lines
        lines.append(f"{'  register clock pins':28} {'':7} {'':9} {clock_pins:9.4f}   (internal power within registers)")
        lines.append(f"{'clock network and pins':28} {'':7} {'':9} {'':9} {'':9} {'':9} "
                     f"{groups['clock network']['figures'][3] + clock_pins:9.4f}")
        macro_names = sorted(name for name in inputs["macro_mw"]
                             if (name.split("/")[0] if name.split("/")[0] in SLICES else "hiz_cluster") == level)
        memories = sum(inputs["macro_mw"][name] for name in macro_names)
        lines.append(f"{'memories (estimate, apart)':28} {len(macro_names):7d} {'':9} {'':9} {'':9} {'':9} "
                     f"{memories:9.4f}   (Liberty figure {macro_liberty[level][3]:.4f}, not used)")
        lines += [""] + flavour_lines
        share = flavours.get("SLVT", {"cells": 0, "area": 0.0})
        lines.append(f"SLVT share: {share['cells'] / len(level_rows):.1%} of cells, "
                     f"{share['area'] / sum(row['area'] for row in level_rows):.1%} of area")

        # the three sums against the level's total
        for name, summed in (("units", unit_sum), ("groups", group_sum), ("flavours", flavour_sum)):
            for figure, left, right in zip(FIGURES, summed, total):
                if abs(left - right) > TOLERANCE * total[3]:
                    failures.append(f"{level}: {figure} by {name} sums to {left:.4f} mW, the level's {right:.4f} mW")
        ratio = inputs["levels_mw"].get(level)
        if ratio is None or abs(ratio[3] - total[3]) > TOLERANCE * total[3]:
            failures.append(f"{level}: {total[3]:.4f} mW here, the power ratios' full load gives {ratio}")
        else:
            lines.append(f"power ratios, full load: {ratio[3]:.4f} mW, difference {total[3] - ratio[3]:+.4f} mW")
        lines.append("")
        data["levels"][level] = {"total": total, "units": units, "groups": groups, "flavours": flavours,
                                 "register_clock_pins": clock_pins, "memories_mw": memories}

    stdcell = sum(total[3] for total in totals.values())
    tool = report["tool_groups"]
    ours = tally(rows, "group")
    lines += [
        f"cluster standard cells {stdcell:.4f} mW, memories (estimate) {sum(inputs['macro_mw'].values()):.4f} mW",
        f"the tool's own groups, whole cluster: sequential {tool['sequential'][3]:.4f}, combinational "
        f"{tool['combinational'][3]:.4f}, clock {tool['clock'][3]:.4f}, macro {tool['macro'][3]:.4f} mW; "
        f"here registers {ours['registers']['figures'][3]:.4f}, clock network {ours['clock network']['figures'][3]:.4f} mW",
        f"analysis {', '.join(f'{stage} {seconds} s' for stage, seconds in report['seconds'].items())}, "
        f"in all {time.monotonic() - started:.0f} s",
        "",
    ]
    with open(os.path.join(args.out, "cells.csv"), "w") as csv:
        csv.write("name,level,master,unit,group,flavour,area_um2," + ",".join(f"{name}_mw" for name in FIGURES)
                  + ",clock_pin_internal_mw\n")
        for row in rows:
            csv.write(f"{row['name']},{row['level']},{row['master']},{row['unit']},{row['group']},{row['flavour']},"
                      f"{row['area']}," + ",".join(f"{value:.6e}" for value in row["figures"])
                      + f",{row['clock_pin'][0] if row['clock_pin'] else ''}\n")
    lines += [f"POWER BREAKDOWN FAIL: {failure}" for failure in failures] or ["POWER BREAKDOWN PASS"]
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as output:
        json.dump(dict(data, failures=failures), output, indent=1)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
