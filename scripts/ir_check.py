#!/usr/bin/env python3
"""Static IR drop of the top and of the partition against their budgets.

  sources BUMPS --liberty LIB --out DIR   the supply bumps as voltage sources, a file for each net
  pieces LEF --out LEF                     the partition's abstract with each supply strap cut into
                                           pieces, each piece a supply pin of its own
  figure FIGURES NAME                      one of the partition's figures, from a table or a report.json
  check --dir DIR --vcd VCD --partition FIGURES
                                           the top's worst drop from the session's pin voltages, the
                                           partition's from sign-off, and their sum against the budgets

The check prints a line per figure and a final 'N passed, N failed' line. It exits 1 if a budget is
exceeded or a figure is missing or unreadable.
"""
import argparse
import csv
import gzip
import json
import os
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
PARTITION = "txs_port"
# a feed point is a square of this side, inside its 2 um strap
SOURCE_SIZE_UM = 1


class CheckError(Exception):
    pass


def nominal_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            found = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
            if found:
                return float(found.group(1))
    raise CheckError(f"no nom_voltage in {path}")


def write_sources(args):
    with open(args.bumps, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    volts = nominal_voltage(args.liberty)
    os.makedirs(args.out, exist_ok=True)
    for net, level in (("VDD", volts), ("VSS", 0.0)):
        points = power.get("sources", {}).get(net)
        if not points:
            raise CheckError(f"no sources for {net} in {args.bumps}")
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as handle:
            for layer, x, y in points:
                handle.write(f"{x:.3f}, {y:.3f}, {SOURCE_SIZE_UM}, {level}\n")
        print(f"{net}: {len(points)} sources at {level} V on {sorted({point[0] for point in points})}")
    with open(os.path.join(args.out, "supply.txt"), "w") as handle:
        handle.write(f"{volts}\n")
    return 0


def write_pieces(args):
    """Cut every supply strap of the abstract into pieces of at most args.piece um along its length.

    The drop analysis gives each supply pin of a macro one node and shares the macro's current
    equally between them, so pieces spread the partition's current evenly over its straps, as its
    own cells draw it.
    """
    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    out = []
    counts = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r"\s*PIN (\S+)\s*$", line)
        if not found or found.group(1) not in NETS:
            out.append(line)
            index += 1
            continue
        net = found.group(1)
        end = index
        while not re.match(rf"\s*END {net}\s*$", lines[end]):
            end += 1
        body = lines[index:end + 1]
        use = next((entry.strip() for entry in body if entry.strip().startswith("USE ")), None)
        layer = None
        pieces = []
        for entry in body:
            words = entry.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                horizontal = x1 - x0 >= y1 - y0
                low, high = (x0, x1) if horizontal else (y0, y1)
                start = low
                while start < high - 1e-6:
                    stop = min(start + args.piece, high)
                    pieces.append((layer, (start, y0, stop, y1) if horizontal else (x0, start, x1, stop)))
                    start = stop
        if use is None or not pieces:
            raise CheckError(f"{args.lef}: pin {net} has no USE line or no rectangle")
        for number, (layer, box) in enumerate(pieces):
            out.append(f"  PIN {net if number == 0 else f'{net}_{number}'}")
            out.append("    DIRECTION INOUT ;")
            out.append(f"    {use}")
            out.append("    PORT")
            out.append(f"      LAYER {layer} ;")
            out.append("        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box))
            out.append("    END")
            out.append(f"  END {net if number == 0 else f'{net}_{number}'}")
        counts[net] = len(pieces)
        index = end + 1
    missing = [net for net in NETS if net not in counts]
    if missing:
        raise CheckError(f"{args.lef}: no supply pin {' '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for net in NETS:
        print(f"{net}: {counts[net]} pieces of at most {args.piece} um")
    return 0


def partition_figures(path, name=PARTITION):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    if path.endswith(".json"):
        with open(path) as handle:
            report = json.load(handle)
        if report.get("name", name) != name:
            raise CheckError(f"{path} is the report of {report.get('name')}, not {name}")
        return {key: float(value) for key, value in report.get("figures", {}).items()
                if isinstance(value, (int, float))}
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == name:
                figures[row["figure"]] = float(row["value"])
    return figures


def print_figure(args):
    figures = partition_figures(args.figures, args.level)
    if args.name not in figures:
        raise CheckError(f"no {args.name} of {args.level} in {args.figures}")
    print(figures[args.name])
    return 0


def limit(path):
    with open(path, "rb") as handle:
        value = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise CheckError(f"no ir_drop_pct in {path}")
    return float(value)


def pin_drops(path, net, supply):
    """Drop at each pin of the net: below the supply on VDD, above ground on VSS."""
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, skipinitialspace=True):
            if "Voltage" not in row or "Instance" not in row:
                raise CheckError(f"{path} has no Instance or Voltage column")
            volts = float(row["Voltage"])
            drops.append((supply - volts if net == "VDD" else volts, row["Instance"],
                          row.get("X location"), row.get("Y location")))
    if not drops:
        raise CheckError(f"{path} holds no pin voltages")
    return drops


def activity_coverage(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    if "vcd" not in counts or "unannotated" not in counts:
        raise CheckError(f"{path} has no vcd and unannotated counts")
    total = counts["vcd"] + counts["unannotated"]
    return counts["vcd"] / total if total else 0.0


def total_power(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "Total" and len(words) >= 5:
                return float(words[4])
    raise CheckError(f"no Total row in {path}")


def check(args):
    results = []

    def judge(name, value, budget):
        ok = value <= budget
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {value:.3f}% of the supply, budget {budget}%")

    if not os.path.exists(args.vcd) or os.path.getsize(args.vcd) == 0:
        raise CheckError(f"no activity: {args.vcd} is missing or empty")
    summary_path = os.path.join(args.dir, "summary.txt")
    if not os.path.exists(summary_path):
        raise CheckError(f"{summary_path} is missing: the session did not finish")
    with open(summary_path) as handle:
        summary = dict(line.rstrip("\n").split(" ", 1) for line in handle if " " in line)
    if summary.get("session") != "complete":
        raise CheckError(f"{summary_path} is incomplete")
    with open(os.path.join(args.dir, "supply.txt")) as handle:
        supply = float(handle.read())

    top_watts = total_power(os.path.join(args.dir, "power.rpt"))
    copies = int(summary["partition_copies"])
    partition_watts = float(summary["partition_power_w"])
    if copies < 1:
        raise CheckError("no partition copy was found in the layout")
    print(f"supply {supply} V; power of the top's own cells {top_watts * 1e3:.2f} mW, "
          f"partitions {copies} x {partition_watts * 1e3:.2f} mW, "
          f"total {(top_watts + copies * partition_watts) * 1e3:.1f} mW")

    coverage = activity_coverage(os.path.join(args.dir, "activity.rpt"))
    print(f"activity from the workload dump on {100 * coverage:.1f}% of the pins")
    if coverage < args.min_activity:
        raise CheckError(f"the dump gives activity to {100 * coverage:.1f}% of the pins, "
                         f"below {100 * args.min_activity:.0f}%")

    copies_named = set(summary.get("partition_instances", "").split())
    if len(copies_named) != copies:
        raise CheckError(f"{summary_path} does not name the {copies} partition copies")
    pieces = [int(value) for value in summary.get("partition_pieces", "").split()]
    if len(pieces) != len(NETS) or min(pieces) < 2:
        raise CheckError(f"{summary_path}: the partitions' supply pins were not cut into pieces")
    print(f"each partition copy draws over {pieces[0]} VDD and {pieces[1]} VSS pieces")
    top_pct = 0.0
    for net in NETS:
        drops = pin_drops(os.path.join(args.dir, f"{net}.voltage.csv"), net, supply)
        worst = max(drops)
        cells = max((drop for drop in drops if drop[1] not in copies_named), default=None)
        pct = 100.0 * worst[0] / supply
        print(f"top {net}: worst drop {worst[0] * 1e3:.2f} mV ({pct:.3f}%) at {worst[1]} "
              f"({worst[2]}, {worst[3]}) over {len(drops)} pins")
        if cells:
            print(f"top {net}: worst at the top's own cells {cells[0] * 1e3:.2f} mV "
                  f"({100.0 * cells[0] / supply:.3f}%) at {cells[1]} ({cells[2]}, {cells[3]})")
        top_pct = max(top_pct, pct)

    figures = partition_figures(args.partition, args.level)
    if "ir_drop_pct" not in figures:
        raise CheckError(f"no ir_drop_pct of {PARTITION} in {args.partition}")
    partition_pct = figures["ir_drop_pct"]
    if "ir_drop_mv" in figures:
        print(f"partition: worst drop {figures['ir_drop_mv']:.2f} mV ({partition_pct:.3f}%) from sign-off")

    judge("top", top_pct, args.top_budget)
    judge("partition", partition_pct, args.partition_budget)
    judge("sum of both levels", top_pct + partition_pct, args.total_budget)
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources")
    sources.add_argument("bumps")
    sources.add_argument("--liberty", required=True, help="a library of the power corner, for its nom_voltage")
    sources.add_argument("--out", required=True)

    pieces = commands.add_parser("pieces")
    pieces.add_argument("lef")
    pieces.add_argument("--out", required=True)
    pieces.add_argument("--piece", type=float, default=5.4, help="longest piece in um, the top's M7 pitch")

    figure = commands.add_parser("figure")
    figure.add_argument("figures")
    figure.add_argument("name")
    figure.add_argument("--level", default=PARTITION, help="the partition's configuration, whose report it must be")

    judged = commands.add_parser("check")
    judged.add_argument("--dir", required=True, help="the session's output folder")
    judged.add_argument("--vcd", required=True)
    judged.add_argument("--partition", required=True, help="the partition's figures: table or report.json")
    judged.add_argument("--top-limits", default="signoff/burnet_txs.limits.toml")
    judged.add_argument("--partition-limits", default="signoff/txs_port.limits.toml")
    judged.add_argument("--level", default=PARTITION, help="the partition's configuration, whose report it must be")
    judged.add_argument("--total-budget", type=float, default=3.0, help="percent of the supply for both levels")
    judged.add_argument("--min-activity", type=float, default=0.95, help="share of pins the dump must cover")

    args = parser.parse_args()
    try:
        if args.command == "sources":
            return write_sources(args)
        if args.command == "figure":
            return print_figure(args)
        if args.command == "pieces":
            return write_pieces(args)
        args.top_budget = limit(args.top_limits)
        args.partition_budget = limit(args.partition_limits)
        return check(args)
    except (CheckError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {args.command}: {error}")
        if args.command == "check":
            print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
