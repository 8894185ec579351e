#!/usr/bin/env python3
"""Nets and endpoints of a routed level by what crosstalk costs them, from scripts/crosstalk.tcl,
classed as scripts/repair_table.py classes repair trees: driving unit, receiving units, routed
length by layer, and whether a wire runs into or over a slice or a memory."""
import argparse
import collections
import csv
import statistics
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import cell_table  # noqa: E402
from repair_table import BLOCK_MASTER, CensusError, block_boxes, overlaps, plain, read_def, read_sizes, sink_unit  # noqa: E402

CLASSES = ("clock", "from a block", "into a block", "over a block", "port", "elsewhere")
SECTIONS = ("readings", "classes", "nets that lose most", "endpoints that lose most")


def unit_of(pin, master, cells):
    if master == "port":
        return "port"
    if BLOCK_MASTER.match(master):
        return pin.split("/")[0]
    return sink_unit(pin, cells)


def classify(row, over, cells, masters):
    if row["clock"] == "1":
        return "clock"
    if BLOCK_MASTER.match(row["driver_master"]):
        return "from a block"
    loads = row["load_names"].split()
    if any(BLOCK_MASTER.match(masters.get(load.rsplit("/", 1)[0], "")) for load in loads if "/" in load):
        return "into a block"
    if over:
        return "over a block"
    if row["driver_master"] == "port" or any("/" not in load for load in loads):
        return "port"
    return "elsewhere"


def median(values):
    return statistics.median(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the output folder of scripts/crosstalk.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks and macros")
    parser.add_argument("--threshold", type=float, default=20.0, help="loss in ps that lists a net")
    parser.add_argument("--top", type=int, default=200, help="nets listed by loss")
    parser.add_argument("--hold", action="store_true", help="rank by the early side (hold) first")
    args = parser.parse_args()

    with open(args.dir + "/report.txt") as file:
        readings = file.read()
    if "plain again" not in readings or "coupled" not in readings:
        raise CensusError("%s/report.txt has no readings" % args.dir)
    with open(args.dir + "/nets.csv") as file:
        nets = list(csv.DictReader(file))
    with open(args.dir + "/endpoints.csv") as file:
        ends = list(csv.DictReader(file))
    if not nets or not ends:
        raise CensusError("%s: no nets or no endpoints" % args.dir)

    wanted = {plain(row["net"]) for row in nets}
    units, blocks, lengths = read_def(args.def_file, wanted)
    boxes = block_boxes(blocks, read_sizes(args.lef), units)
    netlist, cells = cell_table.tally(args.netlist, None)
    cells = {plain(name): cell for name, cell in cells.items()}
    masters = {name: cell["master"] for name, cell in cells.items()}
    for name, master, *_ in blocks:
        masters[name] = master

    rows = []
    for row in nets:
        net = plain(row["net"])
        layers, segments = lengths.get(net, (collections.Counter(), []))
        over = sorted({box[0] for box in boxes if any(overlaps(segment, box) for segment in segments)})
        driver = plain(row["driver"])
        loads = [plain(load) for load in row["load_names"].split()]
        row = dict(row, net=net, driver=driver, load_names=" ".join(loads))
        sink_units = sorted({unit_of(load, masters.get(load.rsplit("/", 1)[0], "port") if "/" in load else "port", cells)
                             for load in loads})
        late, early = float(row["late_ps"]), float(row["early_ps"])
        rows.append({
            "net": net,
            "class": classify(row, over, cells, masters),
            "driver": driver,
            "driver_master": row["driver_master"],
            "driver_unit": unit_of(driver, row["driver_master"], cells),
            "sink_units": " ".join(sink_units),
            "loads": int(row["loads"]),
            "length_um": round(sum(layers.values()) / units, 1),
            "upper_um": round(sum(v for layer, v in layers.items() if layer in ("M6", "M7")) / units, 1),
            "layers": " ".join("%s:%.0f" % (layer, v / units) for layer, v in sorted(layers.items())),
            "over_blocks": " ".join(over),
            "late_ps": late,
            "early_ps": early,
            "plain_late_ps": float(row["plain_late_ps"]),
            "slew_plain_ps": float(row["slew_plain_ps"]),
            "slew_coupled_ps": float(row["slew_coupled_ps"]),
            "setup_plain_ps": float(row["setup_plain_ps"]),
            "setup_coupled_ps": float(row["setup_coupled_ps"]),
            "hold_plain_ps": float(row["hold_plain_ps"]),
            "hold_coupled_ps": float(row["hold_coupled_ps"]),
        })

    data = [row for row in rows if row["class"] != "clock"]
    key = (lambda row: row["early_ps"]) if args.hold else (lambda row: -row["late_ps"])
    data.sort(key=key)
    listed = [row for row in data if row["late_ps"] > args.threshold or row["early_ps"] < -args.threshold]
    with open(args.dir + "/nets_top.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(data[:args.top])
    with open(args.dir + "/nets_over_threshold.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(listed)

    print("== readings")
    print(readings.strip())
    print()
    print("== classes (late and early: the change of a stage's delay from the coupled reading, ps;"
          " setup and hold: nets whose driver lies on a path under 0, plain / coupled)")
    print("%-14s %6s %7s %7s %7s %8s %8s %7s %7s %9s %9s" % (
        "class", "nets", "late>%g" % args.threshold, "lt_med", "lt_max", "early<-%g" % args.threshold, "ea_min",
        "len_med", "upper%", "setup<0", "hold<0"))
    for name in CLASSES:
        group = [row for row in rows if row["class"] == name]
        if not group:
            print("%-14s %6d" % (name, 0))
            continue
        length = sum(row["length_um"] for row in group)
        print("%-14s %6d %7d %7.1f %7.1f %8d %8.1f %7.0f %7.0f %4d/%-4d %4d/%-4d" % (
            name, len(group), sum(row["late_ps"] > args.threshold for row in group),
            median([row["late_ps"] for row in group]), max(row["late_ps"] for row in group),
            sum(row["early_ps"] < -args.threshold for row in group), min(row["early_ps"] for row in group),
            median([row["length_um"] for row in group]),
            100.0 * sum(row["upper_um"] for row in group) / length if length else 0.0,
            sum(row["setup_plain_ps"] < 0 for row in group), sum(row["setup_coupled_ps"] < 0 for row in group),
            sum(row["hold_plain_ps"] < 0 for row in group), sum(row["hold_coupled_ps"] < 0 for row in group)))
    print()
    print("by class, driving unit and receiving units: nets over %g ps late / early" % args.threshold)
    pairs = collections.defaultdict(lambda: [0, 0, 0])
    for row in data:
        sinks = row["sink_units"] if len(row["sink_units"]) < 36 else "several"
        pairs[(row["class"], row["driver_unit"], sinks)][0] += row["late_ps"] > args.threshold
        pairs[(row["class"], row["driver_unit"], sinks)][1] += row["early_ps"] < -args.threshold
        pairs[(row["class"], row["driver_unit"], sinks)][2] += 1
    for pair, (late, early, count) in sorted(pairs.items(), key=lambda item: -(item[1][0] + item[1][1]))[:12]:
        if late + early:
            print("%-14s %-16s %-36s %5d %5d %6d" % (pair + (late, early, count)))
    print()
    print("== nets that lose most (%s; %d over %g ps of %d data nets, all in nets_over_threshold.csv,"
          " the first %d in nets_top.csv)" % ("early side" if args.hold else "late side", len(listed),
                                               args.threshold, len(data), args.top))
    print("%-28s %-13s %-14s %-18s %6s %5s %6s %7s %7s %8s %8s %8s" % (
        "net", "class", "driver_unit", "sink_units", "len", "M6M7", "slew", "late", "early", "setup", "coupled",
        "hold_cpl"))
    for row in data[:20]:
        print("%-28s %-13s %-14s %-18s %6.0f %5.0f %6.0f %7.1f %7.1f %8.1f %8.1f %8.1f" % (
            row["net"][:28], row["class"], row["driver_unit"][:14], row["sink_units"][:18], row["length_um"],
            row["upper_um"], row["slew_plain_ps"], row["late_ps"], row["early_ps"], row["setup_plain_ps"],
            row["setup_coupled_ps"], row["hold_coupled_ps"]))
    print()

    def end_unit(name):
        instance = plain(name).rsplit("/", 1)[0] if "/" in name else "port"
        if instance == "port":
            return "port"
        return (cells.get(instance) or {}).get("unit") or instance.split("/")[0]

    print("== endpoints that lose most (slack plain, coupled, loss in ps; unit of the endpoint)")
    for side, column in (("setup", "setup"), ("hold", "hold")):
        valid = [row for row in ends if row[column + "_plain_ps"] not in ("", "INF") and row[column + "_coupled_ps"] not in ("", "INF")]
        for row in valid:
            row["loss_" + side] = float(row[column + "_plain_ps"]) - float(row[column + "_coupled_ps"])
        worst = sorted(valid, key=lambda row: float(row[column + "_coupled_ps"]))[:10]
        failing_new = sum(float(row[column + "_plain_ps"]) >= 0 > float(row[column + "_coupled_ps"]) for row in valid)
        print("%s: %d endpoints, %d under 0 only with coupling, loss median %.1f max %.1f" % (
            side, len(valid), failing_new, median([row["loss_" + side] for row in valid]),
            max([row["loss_" + side] for row in valid] or [0.0])))
        for row in worst:
            print("  %-48s %-14s %9.1f %9.1f %7.1f" % (plain(row["endpoint"])[:48], end_unit(row["endpoint"])[:14],
                                                    float(row[column + "_plain_ps"]), float(row[column + "_coupled_ps"]),
                                                    row["loss_" + side]))
        units = collections.Counter(end_unit(row["endpoint"]) for row in valid if float(row[column + "_coupled_ps"]) < 0)
        if units:
            print("  under 0 coupled, by unit: " + ", ".join("%s %d" % item for item in units.most_common(8)))
    print()
    print("sections: " + ", ".join(SECTIONS))


if __name__ == "__main__":
    try:
        main()
    except (CensusError, cell_table.NetlistError, OSError, KeyError, ValueError, csv.Error) as error:
        print("crosstalk table: %s" % error, file=sys.stderr)
        sys.exit(1)
