#!/usr/bin/env python3
"""IR drop per rail and level, and the Vt mix, from the routed levels and their sign-off runs."""

import argparse
import json
import re
import sys
from collections import Counter

IR_LIMIT_PCT = 3.0
IR_POWER_SCALE = 1.25
SLVT_LIMIT_PCT = 28.0
RAILS = ("VDD", "VSS")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# physical-only cells carry no logic and are left out, as in the placed count
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")
CELL = re.compile(r"^\s+([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(")
OTHER_INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"summary: {message}", file=sys.stderr)
    sys.exit(1)


def pairs(values, what):
    result = {}
    for value in values:
        if "=" not in value:
            fail(f"{what} '{value}' is not LEVEL=PATH")
        level, path = value.split("=", 1)
        result[level] = path
    return result


def vt_counts(netlist, macros):
    counts = Counter()
    with open(netlist) as source:
        for line in source:
            match = CELL.match(line)
            if match:
                if not PHYSICAL.match(f"{match.group(1)}_ASAP7_75t_"):
                    counts[FLAVOURS[match.group(2)]] += 1
                continue
            match = OTHER_INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS and match.group(1) not in macros:
                if "ASAP7" in match.group(1):
                    fail(f"{netlist}: unparsed cell line: {line.strip()}")
    if not counts:
        fail(f"{netlist}: no standard cells found")
    return counts


def ir_drops(report_path):
    with open(report_path) as source:
        report = json.load(source)
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{report_path}: no ir check in the report")
    if check.get("status") != "pass":
        fail(f"{report_path}: ir check is '{check.get('status')}'")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{report_path}: unparsed ir item: {item}")
        drops[name.split("/", 1)[1]] = {
            "pct": float(match.group(1)),
            "limit": float(match.group(2)),
            "mv": float(match.group(3)),
            "at": match.group(4),
        }
    for rail in RAILS:
        if rail not in drops:
            fail(f"{report_path}: no drop for {rail}")
    return report.get("verdict", "?"), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=final.v")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of its sign-off")
    parser.add_argument("--copies", action="append", default=[], help="LEVEL=N copies in the cluster")
    parser.add_argument("--macro", action="append", default=[], help="a macro or block master to skip")
    args = parser.parse_args()

    netlists = pairs(args.netlist, "--netlist")
    reports = pairs(args.report, "--report")
    copies = {level: int(count) for level, count in pairs(args.copies, "--copies").items()}
    if not netlists or set(netlists) != set(reports):
        fail("every level needs a netlist and a sign-off report")
    levels = list(netlists)
    failed = []

    print("Vt mix of placed cells (fill, decap and tap cells left out)")
    print(f"  {'level':<14}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'cells':>9}{'RVT %':>8}{'LVT %':>8}{'SLVT %':>8}")
    cluster = Counter()
    for level in levels:
        counts = vt_counts(netlists[level], set(args.macro) | set(levels))
        cluster.update({flavour: count * copies.get(level, 1) for flavour, count in counts.items()})
        total = sum(counts.values())
        shares = [100.0 * counts[flavour] / total for flavour in ("RVT", "LVT", "SLVT")]
        print(f"  {level:<14}{counts['RVT']:>9}{counts['LVT']:>9}{counts['SLVT']:>9}{total:>9}"
              + "".join(f"{share:>8.1f}" for share in shares))
        if shares[2] > SLVT_LIMIT_PCT:
            failed.append(f"SLVT {shares[2]:.1f}% in {level}")
    total = sum(cluster.values())
    shares = [100.0 * cluster[flavour] / total for flavour in ("RVT", "LVT", "SLVT")]
    label = "cluster"
    print(f"  {label:<14}{cluster['RVT']:>9}{cluster['LVT']:>9}{cluster['SLVT']:>9}{total:>9}"
          + "".join(f"{share:>8.1f}" for share in shares))
    print("  cluster: " + " + ".join(f"{copies.get(level, 1)} x {level}" for level in levels))
    if shares[2] > SLVT_LIMIT_PCT:
        failed.append(f"SLVT {shares[2]:.1f}% in the cluster")
    print(f"  SLVT limit {SLVT_LIMIT_PCT:.0f}% of cells")
    print()

    print("Static IR drop, worst per rail, at the full-load workload's power")
    print(f"  {'level':<14}{'verdict':<16}" + "".join(f"{rail + ' %':>9}" for rail in RAILS)
          + "   share limit %")
    sums = {rail: 0.0 for rail in RAILS}
    for level in levels:
        verdict, drops = ir_drops(reports[level])
        for rail in RAILS:
            sums[rail] += drops[rail]["pct"]
        print(f"  {level:<14}{verdict:<16}" + "".join(f"{drops[rail]['pct']:>9.3f}" for rail in RAILS)
              + f"   {drops[RAILS[0]]['limit']:.1f}")
    print(f"  {'sum':<30}" + "".join(f"{sums[rail]:>9.3f}" for rail in RAILS))
    scaled = {rail: IR_POWER_SCALE * sums[rail] for rail in RAILS}
    print(f"  {'sum x ' + str(IR_POWER_SCALE):<30}" + "".join(f"{scaled[rail]:>9.3f}" for rail in RAILS)
          + f"   limit {IR_LIMIT_PCT:.1f}")
    for rail in RAILS:
        if scaled[rail] > IR_LIMIT_PCT:
            failed.append(f"IR drop on {rail} {scaled[rail]:.2f}% at {IR_POWER_SCALE} x power")
    print()

    if failed:
        print("SUMMARY FIGURES FAIL: " + "; ".join(failed))
        sys.exit(1)
    print("SUMMARY FIGURES PASS")


if __name__ == "__main__":
    main()
