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
    window = figures(window_log, "POWER")
    if "FAIL:" in window:
        raise CheckError(f"{run}: {' '.join(window['FAIL:'][0])}")
    dumped = [float(value) for value in one_figure(window, "window_ns", window_log)]
    if abs(dumped[0] - from_ns) > 5e-4 or abs(dumped[1] - to_ns) > 5e-4:
        raise CheckError(f"{run}: window {dumped} dumped, {from_ns} to {to_ns} asked")
    probe_clocks = int(one_figure(window, "clocks", window_log)[0])
    regfile = int(one_figure(window, "regfile_accesses", window_log)[0])
    ram = int(one_figure(window, "ram_accesses", window_log)[0])
    enabled_clocks = int(one_figure(window, "macro_enabled_clocks", window_log)[0])

    clocks = round((to_ns - from_ns) / args.period_ns)
    if clocks <= 0 or abs(probe_clocks - clocks) > 1:
        raise CheckError(f"{run}: {probe_clocks} clocks counted in a window of {clocks}")

    # the dump must cover the window, to the half period
    first, last = vcd_span_ps(vcd)
    half_ps = args.period_ns * 500
    if abs(first - from_ns * 1000) > 1 or last < to_ns * 1000 - half_ps:
        raise CheckError(f"{run}: {vcd} spans {first} to {last} ps, the window {from_ns * 1000:.0f} "
                         f"to {to_ns * 1000:.0f} ps")

    macro_mw = (regfile * args.macro_mw["fakeregfile_128x64"] + ram * args.macro_mw["fakeram_256x128"]) / clocks
    return {
        "run": run,
        "window_ns": [from_ns, to_ns],
        "clocks": clocks,
        "regfile_accesses": regfile,
        "ram_accesses": ram,
        "macro_enabled_clocks": enabled_clocks,
        "macro_mw_estimate": macro_mw,
    }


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
    if idle["macro_enabled_clocks"] != 0 or idle["regfile_accesses"] + idle["ram_accesses"] != 0:
        failures.append(f"idle: a macro enabled in {idle['macro_enabled_clocks']} of {idle['clocks']} clocks, "
                        f"{idle['regfile_accesses'] + idle['ram_accesses']} accesses")
    return ratios, failures


def summary_lines(results, ratios, args):
    lines = [
        "Power ratios at the typical corner (TT Liberty, RVT LVT SLVT), "
        f"clock {args.period_ns} ns, on the routed netlists and each level's final.spef:",
        *[f"  {path} sha256 {digest[:16]}" for path, digest in args.layouts.items()],
        "Macro power is an estimate: enabled accesses per clock times "
        f"{args.macro_mw['fakeregfile_128x64']} mW (128x64) and {args.macro_mw['fakeram_256x128']} mW (256x128).",
        "",
        f"{'run':10} {'window ns':>22} {'clocks':>7} {'std-cell mW':>12} {'macro mW (est.)':>16} "
        f"{'total mW':>9} {'accesses':>9} {'enabled':>8} {'activity':>9}",
    ]
    for run in RUNS:
        result = results[run]
        annotated, pins = result["activity_pins"]
        window = f"{result['window_ns'][0]:.3f}-{result['window_ns'][1]:.3f}"
        lines.append(f"{run:10} {window:>22} {result['clocks']:7d} {result['stdcell_mw']:12.3f} "
                     f"{result['macro_mw_estimate']:16.3f} {result['total_mw']:9.3f} "
                     f"{result['regfile_accesses'] + result['ram_accesses']:9d} "
                     f"{result['macro_enabled_clocks']:8d} {annotated / pins:9.1%}")
    lines += ["", "std-cell mW by level (internal, switching, leakage, total)"]
    for run in RUNS:
        for level, values in results[run]["levels_mw"].items():
            lines.append(f"{run:10} {level:12} " + " ".join(f"{value:9.3f}" for value in values))
    lines += [
        "",
        f"idle / full, std-cell        {ratios['idle_stdcell']:7.1%}  (limit {IDLE_LIMIT:.0%})",
        f"quarter / full, total (est.) {ratios['quarter_total']:7.1%}  (limit {QUARTER_LIMIT:.0%})",
        f"quarter / full, std-cell     {ratios['quarter_stdcell']:7.1%}  (limit {QUARTER_LIMIT:.0%})",
        f"idle clocks with a macro enabled {results['idle']['macro_enabled_clocks']} of {results['idle']['clocks']}",
    ]
    return lines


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
    summary_path = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    started = time.monotonic()

    # the bench, the dumps and the analysis must all see the same layouts
    netlists = [f"{args.build}/hiz_slice/final.v", f"{args.build}/hiz_cluster/final.v"]
    layouts = netlists + [f"{args.build}/hiz_slice/final.spef", f"{args.build}/hiz_cluster/final.spef"]
    try:
        recorded = built_from(args.netlist_sum or os.path.join(args.out, "netlists.sum"))
        before = digests(layouts)
    except OSError as error:
        print(f"POWER RATIOS FAIL: {error}")
        return 1
    stale = [path for path in netlists if recorded.get(path) != before[path]]
    if stale:
        print(f"POWER RATIOS FAIL: the bench was not built from the present {', '.join(stale)}")
        return 1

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

    # simulations, then the dumps' checks, before the long analyses
    begin = time.monotonic()
    errors = []
    if not args.reuse:
        _, errors = each_run(lambda run: simulate(run, args))
        print(f"simulations {time.monotonic() - begin:.0f} s")
    if not errors:
        results, errors = each_run(lambda run: check_dump(run, args))
    if not errors:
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

    args.layouts = before
    ratios, failures = verdict(results)
    if not ratios:
        for failure in failures:
            print(f"POWER RATIOS FAIL: {failure}")
        return 1
    lines = summary_lines(results, ratios, args)
    lines.append("")
    if failures:
        lines += [f"POWER RATIOS FAIL: {failure}" for failure in failures]
    else:
        lines.append("POWER RATIOS PASS")
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as data:
        json.dump({"layouts": before, "results": results, "ratios": ratios, "failures": failures,
                   "seconds": round(time.monotonic() - started, 1)}, data, indent=1)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
