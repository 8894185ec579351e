#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import cell_table  # noqa: E402

csv.field_size_limit(1 << 30)
BLOCK_MASTER = re.compile(r"^(hiz_slice|fakeram\w*|fakeregfile\w*)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class CensusError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# routed length by layer of every net, and the boxes of the hardened blocks and macros
def read_def(path, wanted):
    units = None
    blocks = []
    lengths = {}
    section = None
    with open(path) as file:
        text = file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CensusError("%s: no UNITS line" % path)
    units = int(match.group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise CensusError("%s: no COMPONENTS or NETS section" % path)
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not BLOCK_MASTER.match(words[2]):
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise CensusError("%s: block %s has no placement" % (path, words[1]))
        blocks.append((plain(words[1]), words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    for statement in nets.group(1).split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        name = plain(words[1])
        if name not in wanted:
            continue
        layers = collections.Counter()
        segments = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            part = part.split("+")[0]
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = POINT.findall(part)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    layers[layer] += abs(x - previous[0]) + abs(y - previous[1])
                    segments.append((min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1])))
                previous = (x, y)
        lengths[name] = (layers, segments)
    return units, blocks, lengths


def block_boxes(blocks, sizes, units):
    boxes = []
    for name, master, x, y, orient in blocks:
        if master not in sizes:
            raise CensusError("no size for block master %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + round(width * units), y + round(height * units)))
    return boxes


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def overlaps(segment, box):
    return segment[2] > box[1] and segment[0] < box[3] and segment[3] > box[2] and segment[1] < box[4]


def sink_unit(sink, cells):
    instance = sink.rsplit("/", 1)[0]
    cell = cells.get(instance)
    if cell is None:
        return instance
    return cell["unit"] or cell["master"]


def main():
    parser = argparse.ArgumentParser(description="repair cells of a routed level, by the tree that they buffer")
    parser.add_argument("--trees", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks and macros")
    parser.add_argument("--limit", type=float, default=320.0, help="the cells' slew limit in ps")
    parser.add_argument("--margin", type=float, default=10.0, help="the repair's slew margin in percent")
    parser.add_argument("--csv", required=True, help="table of trees with their class")
    args = parser.parse_args()

    with open(args.trees) as file:
        trees = list(csv.DictReader(file))
    with open(args.estimate) as file:
        estimates = {row["root"]: row for row in csv.DictReader(file)}
    if not trees:
        raise CensusError("%s: no trees" % args.trees)
    for number, tree in enumerate(trees, 2):
        if None in tree.values() or None in tree:
            raise CensusError("%s: line %d does not have the header's fields" % (args.trees, number))
    wanted = {plain(net) for tree in trees for net in tree["nets"].split()}
    units, blocks, lengths = read_def(args.def_file, wanted)
    boxes = block_boxes(blocks, read_sizes(args.lef), units)
    netlist, cells = cell_table.tally(args.netlist, None)
    cells = {plain(name): cell for name, cell in cells.items()}

    margin_limit = args.limit * (1 - args.margin / 100.0)
    rows = []
    for tree in trees:
        root = tree["root"]
        if root not in estimates:
            raise CensusError("tree %s has no estimate" % root)
        estimate = estimates[root]
        unbuffered = float(estimate["estimated_unbuffered_slew_ps"])
        layers = collections.Counter()
        over = set()
        for net in tree["nets"].split():
            net = plain(net)
            if net not in lengths:
                raise CensusError("net %s is not in %s" % (net, args.def_file))
            net_layers, segments = lengths[net]
            layers.update(net_layers)
            for box in boxes:
                if any(overlaps(segment, box) for segment in segments):
                    over.add(box[0])
        driver = plain(tree["driver"])
        if tree["driver_master"] == "port":
            driver_unit = "port"
        elif BLOCK_MASTER.match(tree["driver_master"]):
            driver_unit = driver.split("/")[0]
        else:
            driver_unit = sink_unit(driver, cells)
        sink_units = sorted({sink_unit(plain(sink), cells) for sink in tree["sink_names"].split()})
        kinds = dict(item.split(":") for item in tree["kinds"].split())
        slew_only = "rebuffer" not in kinds
        block_sinks = int(tree["block_sinks"])
        if unbuffered > args.limit:
            reason = "over the limit"
        elif unbuffered > margin_limit:
            reason = "within the margin"
        elif block_sinks:
            reason = "sharper edge into a block"
        elif over:
            reason = "sharper edge over a block"
        else:
            reason = "sharper edge elsewhere"
        rows.append({
            "root": root,
            "driver": driver,
            "driver_unit": driver_unit,
            "sink_units": " ".join(sink_units),
            "sinks": tree["sinks"],
            "block_sinks": block_sinks,
            "port_sinks": tree["port_sinks"],
            "load_slew": int(kinds.get("load_slew", 0)),
            "rebuffer": int(kinds.get("rebuffer", 0)),
            "other": sum(int(count) for kind, count in kinds.items() if kind not in ("load_slew", "rebuffer")),
            "length_um": round(sum(layers.values()) / units, 1),
            "upper_um": round(sum(length for layer, length in layers.items() if layer in ("M6", "M7")) / units, 1),
            "layers": " ".join("%s:%.0f" % (layer, length / units) for layer, length in sorted(layers.items())),
            "over_blocks": " ".join(sorted(over)),
            "routed_slew_ps": float(tree["slew_ps"]),
            "estimated_slew_ps": float(estimate["estimated_slew_ps"]),
            "unbuffered_slew_ps": unbuffered,
            "reason": reason,
            "slew_only": slew_only,
        })

    with open(args.csv, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    print("limit %.0f ps, margin %.0f%% (%.0f ps); %d trees, %d load_slew, %d rebuffer, %d other"
          % (args.limit, args.margin, margin_limit, len(rows), sum(r["load_slew"] for r in rows),
             sum(r["rebuffer"] for r in rows), sum(r["other"] for r in rows)))
    print()
    header = "%-28s %6s %9s %8s %6s %8s %8s %10s %10s" % (
        "class", "trees", "load_slew", "rebuffer", "other", "len_med", "len_max", "unbuf_med", "unbuf_max")
    print(header)
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["reason"]].append(row)
    for reason in ("over the limit", "within the margin", "sharper edge into a block", "sharper edge over a block",
                   "sharper edge elsewhere"):
        group = groups.get(reason, [])
        if not group:
            print("%-28s %6d" % (reason, 0))
            continue
        print("%-28s %6d %9d %8d %6d %8.0f %8.0f %10.0f %10.0f" % (
            reason, len(group), sum(r["load_slew"] for r in group), sum(r["rebuffer"] for r in group),
            sum(r["other"] for r in group), statistics.median(r["length_um"] for r in group),
            max(r["length_um"] for r in group), statistics.median(r["unbuffered_slew_ps"] for r in group),
            max(r["unbuffered_slew_ps"] for r in group)))
    print()
    print("by driving unit and receiving units (load_slew / rebuffer / trees)")
    pairs = collections.defaultdict(lambda: [0, 0, 0])
    for row in rows:
        key = (row["reason"], row["driver_unit"], row["sink_units"] if len(row["sink_units"]) < 40 else "several")
        pairs[key][0] += row["load_slew"]
        pairs[key][1] += row["rebuffer"]
        pairs[key][2] += 1
    for key, (load_slew, rebuffer, count) in sorted(pairs.items(), key=lambda item: -sum(item[1][:2])):
        if load_slew + rebuffer >= 20:
            print("%-28s %-16s %-40s %5d %5d %5d" % (key + (load_slew, rebuffer, count)))


if __name__ == "__main__":
    try:
        main()
    except (CensusError, cell_table.NetlistError, OSError, KeyError, ValueError, csv.Error) as error:
        print("repair table: %s" % error, file=sys.stderr)
        sys.exit(1)
