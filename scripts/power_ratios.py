#!/usr/bin/env python3
"""Idle and quarter-load power of the routed cluster against full load."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib

RUNS = ("workload", "idle", "quarter")

# the specification's targets
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40

# least share of the leaf pins that a dump must annotate
ACTIVITY_SHARE = 0.90

# the specification's hit latency limit: a load window starts at least this
# many clocks after its input rate was reached, so that the pipeline is full
PIPELINE_CLOCKS = 12

# the specification's macros: five register files in each slice, four RAMs in the top
MACROS = ("fakeregfile_128x64", "fakeram_256x128")
MACRO_COUNTS = {"fakeregfile_128x64": 20, "fakeram_256x128": 4}

# the slice probe's counts, in its order
SLICE_COUNTS = ("quads", "results", "accepted", "rejected", "ambiguous", "amb_out", "bs_reads", "bs_writes",
                "fills", "config", "gate_open")

# sta warnings that make the activity untrustworthy: the dump's clock period
# differs from the SDC's, or a clock pin saw no transition
STA_WARNINGS = re.compile(r"Warning (1452|1453):.*")


class CheckError(Exception):
    pass


def run_command(command, log_path, env=None, timeout=900):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(log_path)}: timed out after {timeout} s")
    return result.returncode


def digests(paths):
    result = {}
    for path in paths:
        sha = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                sha.update(block)
        result[path] = sha.hexdigest()
    return result


def built_from(sum_path):
    """Netlist digests that the gate-level bench was built from (sha256sum lines)."""
    recorded = {}
    with open(sum_path) as sums:
        for line in sums:
            fields = line.split()
            if len(fields) == 2 and len(fields[0]) == 64:
                recorded[fields[1]] = fields[0]
    return recorded


def figures(log_path, prefix):
    values = {}
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == prefix:
                values.setdefault(fields[1], []).append(fields[2:])
    return values


def one_figure(values, name, log_path):
    if name not in values or len(values[name]) != 1:
        raise CheckError(f"{log_path}: expected one {name} line, found {len(values.get(name, []))}")
    return values[name][0]


def vcd_span_ps(path):
    """First and last time stamps of a dump, in its own unit, which must be ps."""
    first = None
    defined = False
    with open(path, "rb") as vcd:
        for line in vcd:
            if line.startswith(b"$timescale") and b"1ps" not in line:
                raise CheckError(f"{path}: time scale is not 1 ps")
            defined = defined or line.startswith(b"$enddefinitions")
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        if first is None or not defined:
            raise CheckError(f"{path}: no header or no time stamp")
        vcd.seek(0, os.SEEK_END)
        size = vcd.tell()
        vcd.seek(max(0, size - (1 << 20)))
        tail = vcd.read().splitlines()
    stamps = [line for line in tail if line.startswith(b"#")]
    if not stamps:
        raise CheckError(f"{path}: no time stamp in its last megabyte")
    return first, int(stamps[-1][1:])


def simulate(run, args):
    out = args.out
    common = [args.sim, f"+test={run}", f"+period_ns={args.period_ns}", "+verilator+quiet",
              "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]

    # whole run: verdict and window
    bench_log = os.path.join(out, f"{run}.bench.log")
    status = run_command(common, bench_log)
    with open(bench_log) as log:
        lines = [line.rstrip("\n") for line in log if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    if status != 0 or last != "BENCH PASS":
        raise CheckError(f"{run}: the gate-level bench ended with '{last}' (exit {status}), see {bench_log}")
    bench = figures(bench_log, "FIGURE")
    from_ns = float(one_figure(bench, "power_from_ns", bench_log)[0])
    to_ns = float(one_figure(bench, "power_to_ns", bench_log)[0])

    # again, dumping the window
    vcd = os.path.join(out, f"{run}.vcd")
    window_log = os.path.join(out, f"{run}.window.log")
    for path in (vcd, window_log):
        if os.path.exists(path):
            os.remove(path)
    status = run_command(common + [f"+power_from_ns={from_ns:.3f}", f"+power_to_ns={to_ns:.3f}", f"+power_vcd={vcd}"],
                         window_log)
    if status != 0:
        raise CheckError(f"{run}: the windowed run exited {status}, see {window_log}")


def macro_instances(netlists):
    """Instance paths of every macro in the routed netlists, the slice's under each slice instance."""
    slice_netlist, top_netlist = netlists
    found = {}
    pattern = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\(")
    for path in netlists:
        found[path] = []
        with open(path) as netlist:
            for line in netlist:
                match = pattern.match(line)
                if match and match.group(1) in MACROS + ("hiz_slice",):
                    found[path].append((match.group(1), match.group(2)))
    slices = [name for cell, name in found[top_netlist] if cell == "hiz_slice"]
    if len(slices) != 4:
        raise CheckError(f"{top_netlist}: {len(slices)} slice instances, expected 4")
    instances = {}
    for cell, name in found[top_netlist]:
        if cell != "hiz_slice":
            instances[name] = cell
    for slice_name in slices:
        for cell, name in found[slice_netlist]:
            instances[f"{slice_name}/{name}"] = cell
    counted = {cell: list(instances.values()).count(cell) for cell in MACROS}
    if counted != MACRO_COUNTS:
        raise CheckError(f"the routed netlists hold {counted} macros, expected {MACRO_COUNTS}")
    return slices, instances


def probe_name(scope, slices):
    """A probe's scope as the layout names its host: u_slice0/u_cache.g_way[0].u_data.u_macro."""
    prefix = "hiz_cluster_tb.dut."
    suffix = ".u_power_probe"
    if not scope.startswith(prefix) or not scope.endswith(suffix):
        raise CheckError(f"probe scope not understood: {scope}")
    name = scope[len(prefix):-len(suffix)]
    for slice_name in slices:
        if name.startswith(slice_name + "."):
            return f"{slice_name}/{name[len(slice_name) + 1:]}"
    return name


def window_counts(window_log, args):
    """The probe's lines of a windowed run, every one of them understood."""
    fields_of = {"window_ns": 2, "window_ps": 2, "edges": 2, "clocks": 1, "top_quads": 6, "top_results": 6,
                 "run_in": 2, "inside": 3, "last_before": 4, "bench": 6, "macro_enabled_clocks": 1}
    counts = {"slices": {}, "macros": {}}
    with open(window_log) as log:
        for line in log:
            fields = line.split()
            if not fields or fields[0] != "POWER":
                continue
            if len(fields) < 2:
                raise CheckError(f"{window_log}: line not understood: {line.strip()}")
            key, values = fields[1], fields[2:]
            if key == "FAIL:":
                raise CheckError(f"{window_log}: {' '.join(values)}")
            if key == "slice" and len(values) == 1 + len(SLICE_COUNTS) \
                    and probe_name(values[0], args.slices) not in counts["slices"]:
                name = probe_name(values[0], args.slices)
                counts["slices"][name] = dict(zip(SLICE_COUNTS, (int(value) for value in values[1:])))
            elif key == "macro" and len(values) == 4 and probe_name(values[0], args.slices) not in counts["macros"]:
                name = probe_name(values[0], args.slices)
                counts["macros"][name] = dict(zip(("reads", "writes", "enabled_clocks"),
                                                  (int(value) for value in values[1:])))
            elif key in fields_of and len(values) == fields_of[key] and key not in counts:
                if key == "window_ns":
                    counts[key] = [float(value) for value in values]
                elif key == "last_before":
                    counts[key] = [None if value == "none" else int(value) for value in values]
                else:
                    counts[key] = [int(value) for value in values]
            else:
                raise CheckError(f"{window_log}: line not understood: {line.strip()}")
    missing = [key for key in fields_of if key not in counts]
    if missing:
        raise CheckError(f"{window_log}: no {', '.join(missing)} line")
    if sorted(counts["slices"]) != sorted(args.slices):
        raise CheckError(f"{window_log}: slice probes {sorted(counts['slices'])}, the layout has {args.slices}")
    if counts["macros"].keys() != args.macros.keys():
        absent = sorted(args.macros.keys() - counts["macros"].keys())
        extra = sorted(counts["macros"].keys() - args.macros.keys())
        raise CheckError(f"{window_log}: macro probes differ from the layout's macros, "
                         f"absent {absent}, not in the layout {extra}")
    return counts


def check_dump(run, args):
    out = args.out
    bench_log = os.path.join(out, f"{run}.bench.log")
    window_log = os.path.join(out, f"{run}.window.log")
    vcd = os.path.join(out, f"{run}.vcd")
    for path in (bench_log, window_log, vcd):
        if not os.path.isfile(path):
            raise CheckError(f"{run}: {path} is missing")

    bench = figures(bench_log, "FIGURE")
    from_ns = float(one_figure(bench, "power_from_ns", bench_log)[0])
    to_ns = float(one_figure(bench, "power_to_ns", bench_log)[0])
    counts = window_counts(window_log, args)
    dumped = counts["window_ns"]
    if abs(dumped[0] - from_ns) > 5e-4 or abs(dumped[1] - to_ns) > 5e-4 \
            or counts["window_ps"] != [round(from_ns * 1000), round(to_ns * 1000)]:
        raise CheckError(f"{run}: window {dumped} ns, {counts['window_ps']} ps dumped, {from_ns} to {to_ns} ns asked")

    # every edge of the window counted once, and none outside it
    clocks = round((to_ns - from_ns) / args.period_ns)
    first_edge, last_edge = counts["edges"]
    if clocks <= 0 or counts["clocks"][0] != clocks or last_edge - first_edge + 1 != clocks:
        raise CheckError(f"{run}: edges {first_edge} to {last_edge}, {counts['clocks'][0]} clocks counted "
                         f"in a window of {clocks}")

    # the dump must cover the window, to the half period
    first, last = vcd_span_ps(vcd)
    half_ps = args.period_ns * 500
    if abs(first - from_ns * 1000) > 1 or last < to_ns * 1000 - half_ps:
        raise CheckError(f"{run}: {vcd} spans {first} to {last} ps, the window {from_ns * 1000:.0f} "
                         f"to {to_ns * 1000:.0f} ps")

    # macro enables: a read or a write port enabled at an edge of its clock is one enable
    macros = {}
    for name, cell in sorted(args.macros.items()):
        probe = counts["macros"][name]
        enables = probe["reads"] + probe["writes"]
        macros[name] = dict(probe, cell=cell, enables=enables,
                            mw_estimate=args.macro_mw[cell] * enables / clocks,
                            mw_by_clocks=args.macro_mw[cell] * probe["enabled_clocks"] / clocks)
    for slice_name, slice_counts in counts["slices"].items():
        slice_counts["metadata_writes"] = sum(macro["writes"] for name, macro in macros.items()
                                              if name.startswith(f"{slice_name}/u_cache.g_way["))
        slice_counts["tag_writes"] = sum(macro["writes"] for name, macro in macros.items()
                                         if name.startswith(f"{slice_name}/u_cache.u_tags"))

    bench_counts = dict(zip(("quads", "results", "hits", "accepted", "rejected", "ambiguous"), counts["bench"]))
    return {
        "run": run,
        "window_ns": [from_ns, to_ns],
        "edges": [first_edge, last_edge],
        "clocks": clocks,
        "top_quads": {"total": counts["top_quads"][0], "clocks_by_count": counts["top_quads"][1:]},
        "top_results": {"total": counts["top_results"][0], "clocks_by_count": counts["top_results"][1:]},
        "run_in": dict(zip(("quads", "results"), counts["run_in"])),
        "inside": dict(zip(("reset", "register_access", "test"), counts["inside"])),
        "last_before": dict(zip(("reset", "register_access", "config", "macro_enable"), counts["last_before"])),
        "bench": bench_counts,
        "slices": counts["slices"],
        "macros": macros,
        "regfile_accesses": sum(macro["enables"] for macro in macros.values() if macro["cell"] == MACROS[0]),
        "ram_accesses": sum(macro["enables"] for macro in macros.values() if macro["cell"] == MACROS[1]),
        "macro_enabled_clocks": counts["macro_enabled_clocks"][0],
        "macro_mw_estimate": sum(macro["mw_estimate"] for macro in macros.values()),
        "macro_mw_by_clocks": sum(macro["mw_by_clocks"] for macro in macros.values()),
    }


def window_failures(results):
    """What makes a window unfit for its load: a wrong load, or a reset or configuration inside it."""
    failures = []
    for run in RUNS:
        result = results[run]
        clocks = result["clocks"]
        inside = result["inside"]
        config = sum(counts["config"] for counts in result["slices"].values())
        if inside["reset"] or inside["register_access"] or inside["test"] or config:
            failures.append(f"{run}: inside the window {inside['reset']} clocks in reset, "
                            f"{inside['register_access']} with a register access, {inside['test']} in test "
                            f"mode and {config} configuration transfers")

        top_quads = result["top_quads"]
        top_results = result["top_results"]
        slices = result["slices"]
        bench = result["bench"]
        if run == "idle":
            busy = [name for name, counts in slices.items() if counts["quads"] or counts["results"]
                    or counts["bs_reads"] or counts["bs_writes"] or counts["fills"]]
            if top_quads["total"] or top_results["total"] or busy:
                failures.append(f"idle: {top_quads['total']} quads and {top_results['total']} results at the top, "
                                f"slices with traffic {busy}")
            continue

        # load runs: the input rate held long enough to fill the pipeline, and every clock at it
        lanes = 4 if run == "workload" else 1
        if result["run_in"]["quads"] < PIPELINE_CLOCKS:
            failures.append(f"{run}: the window starts {result['run_in']['quads']} clocks after the input "
                            f"reached its rate, under {PIPELINE_CLOCKS}")
        for name, counts in (("quads", top_quads), ("results", top_results)):
            if counts["total"] != lanes * clocks or counts["clocks_by_count"][lanes] != clocks:
                failures.append(f"{run}: {counts['total']} {name} at the top, {lanes} in "
                                f"{counts['clocks_by_count'][lanes]} of {clocks} clocks")
        loaded = [name for name, counts in slices.items() if counts["quads"]]
        if len(loaded) != lanes:
            failures.append(f"{run}: quads reach {len(loaded)} slices, expected {lanes}")
        for name in loaded:
            counts = slices[name]
            misses = counts["bs_reads"] + counts["bs_writes"] + counts["fills"]
            if counts["quads"] != clocks or counts["results"] != clocks or misses:
                failures.append(f"{run}: {name} took {counts['quads']} quads and gave {counts['results']} results "
                                f"in {clocks} clocks, with {counts['bs_reads']} backing-store reads, "
                                f"{counts['bs_writes']} writes and {counts['fills']} fills")
            if run == "workload" and counts["metadata_writes"] != clocks:
                failures.append(f"workload: {name} wrote its metadata {counts['metadata_writes']} times "
                                f"in {clocks} clocks, for {counts['quads']} quads")
        if bench["quads"] != lanes * clocks or bench["hits"] != bench["results"] or bench["results"] != lanes * clocks:
            failures.append(f"{run}: the bench counts {bench['quads']} quads, {bench['results']} results and "
                            f"{bench['hits']} hits in {clocks} clocks")
    return failures


def analyse(run, args, result):
    out = args.out
    vcd = os.path.join(out, f"{run}.vcd")
    report = os.path.join(out, f"{run}.power.rpt")
    sta_log = os.path.join(out, f"{run}.sta.log")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, PLATFORM_DIR=args.platform, BUILD=args.build, VCD=vcd, REPORT=report)
    status = run_command(args.sta + ["-no_splash", "-exit", args.script], sta_log, env=env, timeout=1800)
    if status != 0 or not os.path.isfile(report):
        raise CheckError(f"{run}: power analysis failed (exit {status}), see {sta_log}")
    with open(sta_log) as log:
        warnings = STA_WARNINGS.findall(log.read())
    if warnings:
        raise CheckError(f"{run}: {len(warnings)} activity warnings from the power analysis, see {sta_log}")

    levels = {}
    activity = None
    stdcell = None
    with open(report) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "level":
                levels[fields[1]] = [float(value) for value in fields[2:6]]
            elif fields[0] == "activity_pins":
                activity = (int(fields[1]), int(fields[2]))
            elif fields[0] == "stdcell_mw":
                stdcell = float(fields[1])
            elif fields[0] not in ("libraries", "parasitics"):
                raise CheckError(f"{report}: line not understood: {line.strip()}")
    if stdcell is None or activity is None or len(levels) != 5:
        raise CheckError(f"{report}: incomplete, {len(levels)} levels")

    result.update(activity_pins=activity, levels_mw=levels, stdcell_mw=stdcell,
                  total_mw=stdcell + result["macro_mw_estimate"])
    return result


def verdict(results):
    full, idle, quarter = (results[run] for run in RUNS)
    if full["stdcell_mw"] <= 0:
        return {}, [f"workload: standard-cell power {full['stdcell_mw']} mW"]
    ratios = {
        "idle_stdcell": idle["stdcell_mw"] / full["stdcell_mw"],
        "quarter_total": quarter["total_mw"] / full["total_mw"],
        "quarter_stdcell": quarter["stdcell_mw"] / full["stdcell_mw"],
        "quarter_total_by_clocks": (quarter["stdcell_mw"] + quarter["macro_mw_by_clocks"])
        / (full["stdcell_mw"] + full["macro_mw_by_clocks"]),
    }
    failures = []
    for run in RUNS:
        annotated, pins = results[run]["activity_pins"]
        if annotated < ACTIVITY_SHARE * pins:
            failures.append(f"{run}: activity on {annotated} of {pins} pins, under {ACTIVITY_SHARE:.0%}")
    if ratios["idle_stdcell"] > IDLE_LIMIT:
        failures.append(f"idle standard-cell power {ratios['idle_stdcell']:.1%} of full load, limit {IDLE_LIMIT:.0%}")
    for name in ("quarter_total", "quarter_stdcell"):
        if ratios[name] > QUARTER_LIMIT:
            failures.append(f"quarter-load {name.split('_')[1]} power {ratios[name]:.1%} of full load, "
                            f"limit {QUARTER_LIMIT:.0%}")
    enabled = [f"{name} {macro['enables']}" for name, macro in idle["macros"].items() if macro["enables"]]
    if idle["macro_enabled_clocks"] != 0 or enabled:
        failures.append(f"idle: a macro enabled in {idle['macro_enabled_clocks']} of {idle['clocks']} clocks, "
                        f"enables by instance: {', '.join(enabled) if enabled else 'none'}")
    return ratios, failures


def edge_text(value):
    return "none" if value is None else str(value)


def window_lines(results, args):
    """Windows, the load in each, and every macro's enables; these need no power analysis."""
    lines = [
        "Windows (rising edges of clk from time zero; the window holds the edges from its start up to "
        "its end, exclusive)",
        f"{'run':10} {'first edge':>10} {'last edge':>10} {'from ns':>10} {'to ns':>10} {'clocks':>7} "
        f"{'rate since':>10} {'reset':>6} {'register':>8} {'config':>7} {'macro':>6}",
    ]
    for run in RUNS:
        result = results[run]
        last = result["last_before"]
        since = result["edges"][0] - result["run_in"]["quads"] if run != "idle" else None
        lines.append(f"{run:10} {result['edges'][0]:10d} {result['edges'][1]:10d} {result['window_ns'][0]:10.3f} "
                     f"{result['window_ns'][1]:10.3f} {result['clocks']:7d} {edge_text(since):>10} "
                     f"{edge_text(last['reset']):>6} {edge_text(last['register_access']):>8} "
                     f"{edge_text(last['config']):>7} {edge_text(last['macro_enable']):>6}")
    lines.append("  (rate since: first edge at the window's input rate; reset, register, config, macro: last edge "
                 "before the window in reset, with a register access, with a configuration transfer at a slice, "
                 "with a macro enabled)")
    lines.append("")
    for run in RUNS:
        result = results[run]
        first = result["edges"][0]
        last = result["last_before"]
        inside = result["inside"]
        config = sum(counts["config"] for counts in result["slices"].values())
        quiet = (f"inside it {inside['reset']} clocks in reset, {inside['register_access']} with a register "
                 f"access, {config} configuration transfers")
        if run == "idle":
            lines.append(f"idle: starts {first - last['register_access']} clocks after the last register access "
                         f"and {first - last['config']} after the last configuration transfer, "
                         f"{first - last['macro_enable']} after the last macro enable (the post-reset clears), "
                         f"{first - last['reset']} after reset; no quads; {quiet}."
                         if None not in last.values() else f"idle: last events before the window {last}; {quiet}.")
        else:
            rate = "four quads" if run == "workload" else "one quad"
            lines.append(f"{run}: starts {result['run_in']['quads']} clocks after the input reached {rate} per "
                         f"clock (at least {PIPELINE_CLOCKS} fill the pipeline) and {result['run_in']['results']} "
                         f"after the results did; {rate} taken in {result['top_quads']['clocks_by_count'][4 if run == 'workload' else 1]} "
                         f"and results in {result['top_results']['clocks_by_count'][4 if run == 'workload' else 1]} "
                         f"of its {result['clocks']} clocks; {quiet}.")

    lines += ["", "Load in each window: the bench's counters, and the probe at each slice's ports",
              f"{'run':10} {'quads':>7} {'results':>8} {'hits':>7} {'accepted':>9} {'rejected':>9} {'ambiguous':>10}"]
    for run in RUNS:
        bench = results[run]["bench"]
        lines.append(f"{run:10} {bench['quads']:7d} {bench['results']:8d} {bench['hits']:7d} {bench['accepted']:9d} "
                     f"{bench['rejected']:9d} {bench['ambiguous']:10d}")
    lines += ["", f"{'run':10} {'slice':9} {'quads':>6} {'results':>8} {'accepted':>9} {'ambiguous':>10} "
                  f"{'bs reads':>9} {'bs writes':>10} {'fills':>6} {'metadata':>9} {'gate open':>10}"]
    for run in RUNS:
        for name, counts in sorted(results[run]["slices"].items()):
            lines.append(f"{run:10} {name:9} {counts['quads']:6d} {counts['results']:8d} {counts['accepted']:9d} "
                         f"{counts['ambiguous']:10d} {counts['bs_reads']:9d} {counts['bs_writes']:10d} "
                         f"{counts['fills']:6d} {counts['metadata_writes']:9d} {counts['gate_open']:10d}")
    full = results["workload"]
    clocks = full["clocks"]
    metadata = sum(counts["metadata_writes"] for counts in full["slices"].values())
    misses = sum(counts["bs_reads"] for counts in full["slices"].values())
    lines += ["", f"full load: {full['top_quads']['total'] / clocks:.3f} quads per clock, four in "
                  f"{full['top_quads']['clocks_by_count'][4]} of {clocks} clocks; {full['bench']['hits']} hits of "
                  f"{full['bench']['results']} results (bench), {misses} misses and {metadata} metadata writes (probe)"]

    lines += ["", "Macro enables per window (a read or a write port enabled at an edge of its clock), and the "
                  "estimate of each macro's power from them",
              f"{'instance':42} " + " ".join(f"{run:>9}" for run in RUNS) + " "
              + " ".join(f"{run + ' mW':>11}" for run in RUNS)]
    for name in sorted(full["macros"]):
        lines.append(f"{name:42} " + " ".join(f"{results[run]['macros'][name]['enables']:9d}" for run in RUNS) + " "
                     + " ".join(f"{results[run]['macros'][name]['mw_estimate']:11.3f}" for run in RUNS))
    lines.append(f"{'all macros':42} " + " ".join(f"{results[run]['regfile_accesses'] + results[run]['ram_accesses']:9d}"
                                                 for run in RUNS) + " "
                 + " ".join(f"{results[run]['macro_mw_estimate']:11.3f}" for run in RUNS))
    lines.append("counting a clock with both ports of a register file enabled as one enable, the estimate "
                 "would be " + ", ".join(f"{run} {results[run]['macro_mw_by_clocks']:.3f} mW" for run in RUNS))
    lines.append(f"idle clocks with a macro enabled {results['idle']['macro_enabled_clocks']} of "
                 f"{results['idle']['clocks']}")
    return lines


def power_lines(results, ratios, args):
    lines = [
        f"{'run':10} {'std-cell mW':>12} {'macro mW (est.)':>16} {'total mW':>9} {'activity':>9}",
    ]
    for run in RUNS:
        result = results[run]
        annotated, pins = result["activity_pins"]
        lines.append(f"{run:10} {result['stdcell_mw']:12.3f} {result['macro_mw_estimate']:16.3f} "
                     f"{result['total_mw']:9.3f} {annotated / pins:9.1%}")
    lines += ["", "std-cell mW by level (internal, switching, leakage, total)"]
    for run in RUNS:
        for level, values in results[run]["levels_mw"].items():
            lines.append(f"{run:10} {level:12} " + " ".join(f"{value:9.3f}" for value in values))
    lines += [
        "",
        f"idle / full, std-cell        {ratios['idle_stdcell']:7.1%}  (limit {IDLE_LIMIT:.0%})",
        f"quarter / full, total (est.) {ratios['quarter_total']:7.1%}  (limit {QUARTER_LIMIT:.0%})",
        f"quarter / full, std-cell     {ratios['quarter_stdcell']:7.1%}  (limit {QUARTER_LIMIT:.0%})",
        f"quarter / full, total with the macros by enabled clocks {ratios['quarter_total_by_clocks']:7.1%}  "
        "(not checked)",
        f"idle clocks with a macro enabled {results['idle']['macro_enabled_clocks']} of {results['idle']['clocks']}"
        "  (limit none)",
    ]
    return lines


def heading_lines(args):
    return [
        "Power ratios at the typical corner (TT Liberty, RVT LVT SLVT), "
        f"clock {args.period_ns} ns, on the routed netlists and each level's final.spef:",
        *[f"  {path} -> {os.path.realpath(path)} sha256 {digest[:16]}" for path, digest in args.layouts.items()],
        "Macro power is an estimate: enables per clock times the specification's full-rate figures, "
        f"{args.macro_mw[MACROS[0]]} mW (128x64) and {args.macro_mw[MACROS[1]]} mW (256x128) at one access every clock.",
        "",
    ]


def write_report(lines, failures, args, data):
    lines = lines + [""]
    if failures:
        lines += [f"POWER RATIOS FAIL: {failure}" for failure in failures]
    else:
        lines.append("POWER RATIOS PASS")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as output:
        json.dump(dict(data, failures=failures), output, indent=1)
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", required=True, help="the gate-level testbench binary")
    parser.add_argument("--sta", required=True, help="the OpenSTA command")
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--period-ns", type=float, default=1.111)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--script", default="scripts/power_ratios.tcl")
    parser.add_argument("--reuse", action="store_true", help="analyse the dumps and logs already in --out")
    parser.add_argument("--netlist-sum", default=None,
                        help="digests of the netlists the bench was built from (default: OUT/netlists.sum)")
    args = parser.parse_args()
    args.sta = args.sta.split()

    args.macro_mw = {}
    for level in ("hiz_slice", "hiz_cluster"):
        with open(f"signoff/{level}.limits.toml", "rb") as limits:
            args.macro_mw.update(tomllib.load(limits).get("power", {}).get("macro_mw", {}))
    for macro in ("fakeregfile_128x64", "fakeram_256x128"):
        if macro not in args.macro_mw:
            print(f"POWER RATIOS FAIL: no macro power figure for {macro}")
            return 1

    os.makedirs(args.out, exist_ok=True)
    for name in ("summary.txt", "summary.json"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    started = time.monotonic()

    # the bench, the dumps and the analysis must all see the same layouts
    netlists = [f"{args.build}/hiz_slice/final.v", f"{args.build}/hiz_cluster/final.v"]
    layouts = netlists + [f"{args.build}/hiz_slice/final.spef", f"{args.build}/hiz_cluster/final.spef"]
    try:
        recorded = built_from(args.netlist_sum or os.path.join(args.out, "netlists.sum"))
        before = digests(layouts)
        args.slices, args.macros = macro_instances(netlists)
    except (OSError, CheckError) as error:
        print(f"POWER RATIOS FAIL: {error}")
        return 1
    stale = [path for path in netlists if recorded.get(path) != before[path]]
    if stale:
        print(f"POWER RATIOS FAIL: the bench was not built from the present {', '.join(stale)}")
        return 1
    args.layouts = before

    def each_run(work):
        done = {}
        failed = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {pool.submit(work, run): run for run in RUNS}
            for job in concurrent.futures.as_completed(jobs):
                try:
                    done[jobs[job]] = job.result()
                except (CheckError, OSError, ValueError) as error:
                    failed.append(str(error))
        return done, failed

    # simulations, then the dumps' and windows' checks, before the long analyses
    begin = time.monotonic()
    errors = []
    if not args.reuse:
        _, errors = each_run(lambda run: simulate(run, args))
        print(f"simulations {time.monotonic() - begin:.0f} s")
    if not errors:
        results, errors = each_run(lambda run: check_dump(run, args))
    if errors:
        for error in sorted(errors):
            print(f"POWER RATIOS FAIL: {error}")
        return 1
    lines = heading_lines(args) + window_lines(results, args)
    failures = window_failures(results)
    if failures:
        write_report(lines, failures + ["no power analysis, since a window does not hold its load"], args,
                     {"layouts": before, "results": results})
        return 1

    begin = time.monotonic()
    results, errors = each_run(lambda run: analyse(run, args, results[run]))
    print(f"power analyses {time.monotonic() - begin:.0f} s")
    try:
        changed = [path for path, digest in digests(layouts).items() if digest != before[path]]
    except OSError as error:
        changed = [str(error)]
    if changed:
        errors.append(f"{', '.join(changed)} changed during the run")
    if errors:
        for error in sorted(errors):
            print(f"POWER RATIOS FAIL: {error}")
        return 1

    ratios, failures = verdict(results)
    if not ratios:
        for failure in failures:
            print(f"POWER RATIOS FAIL: {failure}")
        return 1
    lines += [""] + power_lines(results, ratios, args)
    write_report(lines, failures, args, {"layouts": before, "results": results, "ratios": ratios,
                                         "seconds": round(time.monotonic() - started, 1)})
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
