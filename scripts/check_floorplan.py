#!/usr/bin/env python3
"""Hold the placed levels and the flow's settings to the floorplan targets.

Reads each level's placed DEF, the LEF views it was built from and
flow/config.mk. Prints one line per check and ends with the count of passed
and failed checks; exits 1 if any check failed or could not run.
"""
import argparse
import glob
import math
import os
import re
import sys

PARTITION = "txs_port"
TOP = "burnet_txs"
MACRO_HALO = 1.0
CHANNEL_MAX = 12.0
EDGE_MARGIN = 10.0
# departure pins may spread under the partitions beside their channel
DEPARTURE_WING = 60.0
SITE_WIDTH = 0.054
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# DEF orientations by their usual names
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def check(self, level, name, ok, detail):
        word = "PASS" if ok else "FAIL"
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{word} {level}:{name}: {detail}")

    def skip(self, level, name, reason):
        self.skipped += 1
        print(f"SKIP {level}:{name}: {reason}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^([A-Z_a-z]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, flags=re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text).group(1)
        points = [tuple(int(v) / self.scale for v in pair)
                  for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        self.die = (min(xs), min(ys), max(xs), max(ys))

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.scale, y / self.scale, count_x * step_x / self.scale))

        self.components = []
        for entry in section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, flags=re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components.append((name.replace("\\", ""), master, int(x) / self.scale, int(y) / self.scale, orient))
            elif entry.strip().startswith("-"):
                name = entry.split()[1]
                self.components.append((name.replace("\\", ""), entry.split()[2], None, None, None))

        self.pins = []
        for entry in section(text, "PINS").split(";"):
            match = re.search(r"-\s+(\S+).*?\+\s+USE\s+(\S+).*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, flags=re.S)
            if match:
                name, use, layer, x1, y1, x2, y2, x, y, orient = match.groups()
                if orient not in ("N", "S", "FN", "FS"):
                    x1, y1, x2, y2 = y1, x1, y2, x2
                cx = int(x) / self.scale
                cy = int(y) / self.scale
                box = (cx + int(x1) / self.scale, cy + int(y1) / self.scale,
                       cx + int(x2) / self.scale, cy + int(y2) / self.scale)
                self.pins.append((name.replace("\\", ""), use, layer, box))
            elif entry.strip().startswith("-"):
                self.pins.append((entry.split()[1], "UNPLACED", None, None))

        self.blockages = []
        for entry in section(text, "BLOCKAGES").split(";"):
            match = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, flags=re.S)
            if match:
                kind = match.group(2) if match.group(2) else "PLACEMENT"
                box = tuple(int(v) / self.scale for v in match.groups()[2:])
                self.blockages.append((kind, box))

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", section(text, "SPECIALNETS")))
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", section(text, "NETS")))
        self.scan_chains = section(text, "SCANCHAINS").strip()


def box_of(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if ORIENT.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def top_of_range(text):
    return text.split("-")[-1] if text else None


def common_checks(report, level, design, sizes, settings, max_signal, max_supply):
    unplaced = [c[0] for c in design.components if c[2] is None]
    unknown = sorted({c[1] for c in design.components if c[1] not in sizes})
    report.check(level, "placed", not unplaced and not unknown,
                 f"{len(design.components)} instances, {len(unplaced)} unplaced, masters without a view: {unknown[:5] or 'none'}")

    wanted = settings.get(f"SIGNAL_LAYERS_{level}")
    report.check(level, "routing_layers", top_of_range(wanted) == max_signal,
                 f"the flow routes signals on {wanted}, the target tops at {max_signal}")
    too_high = sorted({p[2] for p in design.pins if p[2] and layer_index(p[2]) > layer_index(max_signal)}
                      | {layer for layer in design.signal_layers if layer_index(layer) > layer_index(max_signal)})
    report.check(level, "signal_layers", not too_high,
                 f"pins and signal wires above {max_signal}: {too_high or 'none'}")
    supply_high = sorted(layer for layer in design.special_layers if layer_index(layer) > layer_index(max_supply))
    report.check(level, "supply_layers", not supply_high and bool(design.special_layers),
                 f"grid on {sorted(design.special_layers) or 'nothing'}, above {max_supply}: {supply_high or 'none'}")



def check_scan_chains(report, design, path, count):
    level = PARTITION
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    except OSError as error:
        report.check(level, "scan_chains", False, f"cannot read {path}: {error}")
        return
    chains = {}
    for chain, position, name in rows:
        chains.setdefault(int(chain), []).append((int(position), name))
    lengths = [len(chains.get(k, [])) for k in range(count)]
    in_order = all(sorted(p for p, _ in chains[k]) == list(range(len(chains[k]))) for k in chains)
    stitched = [name for _, name in sum(chains.values(), [])]
    flops = {c[0] for c in design.components if c[1].startswith("SDFH")}
    plain = [c[0] for c in design.components if re.match(r"(DFF|DHL|DLL|SDFL)", c[1])]
    twice = len(stitched) - len(set(stitched))
    report.check(level, "scan_chains",
                 sorted(chains) == list(range(count)) and max(lengths) - min(lengths) <= 1 and in_order
                 and set(stitched) == flops and not twice and not plain,
                 f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops; {len(flops)} scan flops placed, "
                 f"{len(set(stitched) ^ flops)} on no chain or unknown, {twice} twice, {len(plain)} flops without scan")


def check_top_chains(report, design, path, count, partitions):
    """The top's chains: every scan flop once, its two clocks' segments, then every partition in port order,
    with a lockup latch after each segment."""
    level = TOP
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    except OSError as error:
        report.check(level, "scan_chains", False, f"cannot read {path}: {error}")
        return
    chains = {}
    for row in rows:
        if len(row) != 4 or row[3] not in ("flop", "latch", "partition"):
            report.check(level, "scan_chains", False, f"line not understood in {path}: {row}")
            return
        chains.setdefault(int(row[0]), []).append((int(row[1]), row[2], row[3]))
    problems = []
    if sorted(chains) != list(range(count)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {count - 1}")
    flop_counts = []
    for k, entries in sorted(chains.items()):
        entries.sort()
        if [p for p, _, _ in entries] != list(range(len(entries))):
            problems.append(f"chain {k} has gaps in its positions")
        kinds = [kind for _, _, kind in entries]
        order = [name for _, name, kind in entries if kind == "partition"]
        if order != partitions:
            problems.append(f"chain {k} passes the partitions as {order}")
        if kinds.count("latch") != 2 + len(partitions):
            problems.append(f"chain {k} has {kinds.count('latch')} lockup latches")
        for index, kind in enumerate(kinds):
            if kind == "partition" and (index == 0 or kinds[index - 1] != "latch"):
                problems.append(f"chain {k} enters {entries[index][1]} without a lockup latch")
            if kind == "partition" and (index + 1 >= len(kinds) or kinds[index + 1] != "latch"):
                problems.append(f"chain {k} leaves {entries[index][1]} without a lockup latch")
        flop_counts.append(kinds.count("flop"))
    stitched = [name for entries in chains.values() for _, name, kind in entries if kind == "flop"]
    latches = {name for entries in chains.values() for _, name, kind in entries if kind == "latch"}
    scan_flops = {c[0] for c in design.components if c[1].startswith("SDFH") or c[1].startswith("DFFASR")}
    plain = [c[0] for c in design.components if re.match(r"(DFF|DHL|SDFL)", c[1]) and not c[1].startswith("DFFASR")]
    placed_latches = {c[0] for c in design.components if c[1].startswith("DLL")}
    twice = len(stitched) - len(set(stitched))
    if set(stitched) != scan_flops:
        problems.append(f"{len(set(stitched) ^ scan_flops)} scan flops on no chain or unknown")
    if twice or plain or latches != placed_latches:
        problems.append(f"{twice} flops twice, {len(plain)} flops without scan, "
                        f"{len(latches ^ placed_latches)} latches not on a chain or unknown")
    if flop_counts and max(flop_counts) - min(flop_counts) > 0.01 * max(flop_counts):
        problems.append(f"the top's segments range from {min(flop_counts)} to {max(flop_counts)} flops")
    report.check(level, "scan_chains", not problems,
                 "; ".join(problems) or f"{len(chains)} chains of {min(flop_counts)} to {max(flop_counts)} top flops, "
                 f"each through {len(partitions)} partitions in port order with {2 + len(partitions)} lockup latches")


def utilization(design, sizes):
    used = sum((box_of(c, sizes)[2] - box_of(c, sizes)[0]) * (box_of(c, sizes)[3] - box_of(c, sizes)[1])
               for c in design.components if c[2] is not None and c[1] in sizes)
    xs = [r[0] for r in design.rows] + [r[0] + r[2] for r in design.rows]
    ys = [r[1] for r in design.rows]
    row_height = 0.27
    core = (max(xs) - min(xs)) * (max(ys) + row_height - min(ys))
    return used / core, core


def check_partition(report, design, sizes, settings, build):
    level = PARTITION
    common_checks(report, level, design, sizes, settings, "M6", "M6")
    check_scan_chains(report, design, os.path.join(build, PARTITION, "scan_chains.tsv"), int(settings["SCAN_CHAINS"]))

    target = float(settings["PARTITION_UTILIZATION"])
    ratio, core = utilization(design, sizes)
    report.check(level, "utilization", target - 0.02 <= ratio <= target + 0.12,
                 f"{100 * ratio:.1f}% of {core:.0f} um2 placed (cells, taps and macros), starting target {100 * target:.0f}%")

    macros = [c for c in design.components if c[2] is not None and sizes.get(c[1], (0, 0))[1] > 5 and c[1].startswith("fakeram")]
    bad = [f"{c[0]} {ORIENT.get(c[4], c[4])}" for c in macros if ORIENT.get(c[4]) not in ("R0", "MY")]
    report.check(level, "macro_orientation", bool(macros) and not bad,
                 f"{len(macros)} macros, not R0 or MY: {bad[:4] or 'none'}")

    # pins face each lane's own logic: context columns outward, heap columns inward
    die = design.die
    middle = (die[0] + die[2]) / 2
    facing = []
    for name, master, x, y, orient in macros:
        box = box_of((name, master, x, y, orient), sizes)
        centre = (box[0] + box[2]) / 2
        lane = re.search(r"g_lane\[(\d+)\]", name)
        kind = "context" if "u_context_bank" in name else "heap"
        even = lane and int(lane.group(1)) % 2 == 0
        want = "MY" if (kind == "context") == bool(even) else "R0"
        if ORIENT.get(orient) != want:
            facing.append(f"{name} {ORIENT.get(orient)}")
    report.check(level, "macro_columns", not facing,
                 f"macros whose pins do not face their lane's logic: {facing[:3] or 'none'}")

    boxes = [(c[0], box_of(c, sizes)) for c in macros]
    core_rows = design.rows
    crossing = [a for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:] if overlap(box_a, box_b)]
    outside = [name for name, box in boxes if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report.check(level, "macro_overlap", not crossing and not outside,
                 f"overlapping: {crossing[:3] or 'none'}, outside the die: {outside[:3] or 'none'}")

    intruders = []
    for component in design.components:
        if component[2] is None or component[1].startswith("fakeram"):
            continue
        box = box_of(component, sizes)
        for name, macro_box in boxes:
            if overlap(box, grow(macro_box, MACRO_HALO - 0.1)):
                intruders.append(component[0])
                break
    report.check(level, "macro_keepout", not intruders,
                 f"cells within {MACRO_HALO} um of a macro: {len(intruders)} {intruders[:3]}")

    signal_pins = [p for p in design.pins if p[1] != "POWER" and p[1] != "GROUND"]
    unplaced = [p[0] for p in signal_pins if p[3] is None]
    off_edge = [p[0] for p in signal_pins if p[3] is not None and abs(p[3][3] - die[3]) > 0.01]
    report.check(level, "pin_side", bool(signal_pins) and not unplaced and not off_edge,
                 f"{len(signal_pins)} signal pins, not on the north edge: {(unplaced + off_edge)[:5] or 'none'}")

    order = settings.get("PARTITION_PIN_ORDER", "").split()
    positions = {}
    for name, use, layer, box in signal_pins:
        if box is None:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        positions.setdefault(base, []).append((box[0] + box[2]) / 2)
    missing = [group for group in order if group not in positions]
    stray = [group for group in positions if group not in order]
    sequence = [(min(positions[g]), max(positions[g])) for g in order if g in positions]
    ordered = all(sequence[i][1] < sequence[i + 1][0] for i in range(len(sequence) - 1))
    report.check(level, "pin_order", bool(order) and not missing and not stray and ordered,
                 f"groups west to east as {' '.join(order) or 'no order set'}; missing {missing or 'none'}, unlisted {stray or 'none'}, in order: {ordered}")


def check_top(report, design, sizes, settings, build):
    level = TOP
    common_checks(report, level, design, sizes, settings, "M7", "M9")
    check_top_chains(report, design, os.path.join(build, TOP, "scan_chains.tsv"), int(settings["SCAN_CHAINS"]),
                     [f"u_port{k}" for k in range(6)])

    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    planned = [float(v) for v in settings["TOP_DIE"].split()]
    notch_size = [float(v) for v in settings["TOP_NOTCH"].split()]
    part_width, part_height = sizes[PARTITION]
    south_row = 4 * part_width + 3 * CHANNEL_MAX + 2 * EDGE_MARGIN
    wanted = math.ceil(max(planned[0], south_row) / SITE_WIDTH - 1e-6) * SITE_WIDTH
    report.check(level, "outline", abs(width - wanted) < 1e-3 and abs(height - planned[1]) < 1e-3,
                 f"{width:.3f} x {height:.3f} um; the plan asks {planned[0]:.0f} x {planned[1]:.0f}, "
                 f"and the south row of {part_width:.3f} um partitions needs {south_row:.3f}, so {wanted:.3f} x {planned[1]:.0f}")

    notch = (die[2] - notch_size[0], die[3] - notch_size[1], die[2], die[3])
    placement = [box for kind, box in design.blockages if kind == "PLACEMENT"]
    routing = {kind for kind, box in design.blockages if kind != "PLACEMENT"
               and box[0] <= notch[0] + 0.5 and box[1] <= notch[1] + 0.5 and box[2] >= notch[2] - 0.5 and box[3] >= notch[3] - 0.5}
    covered = any(box[0] <= notch[0] + 0.5 and box[1] <= notch[1] + 0.5 and box[2] >= notch[2] - 0.5 and box[3] >= notch[3] - 0.5
                  for box in placement)
    missing_layers = [layer for layer in LAYER_ORDER[:9] if layer not in routing]
    report.check(level, "notch_blockage", covered and not missing_layers,
                 f"time-sync notch blocked for placement: {covered}, routing layers left open there: {missing_layers or 'none'}")

    partitions = {c[0]: c for c in design.components if c[1] == PARTITION}
    report.check(level, "partitions", sorted(partitions) == [f"u_port{k}" for k in range(6)],
                 f"found {sorted(partitions)}")
    boxes = {name: box_of(c, sizes) for name, c in partitions.items() if c[2] is not None}
    wrong = []
    for k in range(6):
        component = partitions.get(f"u_port{k}")
        if component is None:
            continue
        want = "R0" if k < 4 else "MX"
        if ORIENT.get(component[4]) != want:
            wrong.append(f"u_port{k} {ORIENT.get(component[4])}")
    report.check(level, "partition_orientation", not wrong, f"not as planned (R0 south row, MX northwest): {wrong or 'none'}")

    misplaced = []
    for k, box in ((k, boxes.get(f"u_port{k}")) for k in range(6)):
        if box is None:
            continue
        south = box[1] >= die[1] + EDGE_MARGIN - 1e-3 and box[3] <= notch[1] + 1e-3
        north = box[3] <= die[3] - EDGE_MARGIN + 1e-3 and box[1] >= notch[1] - 1e-3
        west = box[0] >= die[0] + EDGE_MARGIN - 1e-3 and box[2] <= notch[0] - EDGE_MARGIN + 1e-3
        east = box[2] <= die[2] - EDGE_MARGIN + 1e-3
        if (k < 4 and not (south and east)) or (k >= 4 and not (north and west)):
            misplaced.append(f"u_port{k}")
        if overlap(box, notch):
            misplaced.append(f"u_port{k} in the notch")
    report.check(level, "partition_places", not misplaced,
                 f"out of their row or within {EDGE_MARGIN:.0f} um of the die or the notch: {misplaced or 'none'}")

    south_top = max((boxes[f"u_port{k}"][3] for k in range(4) if f"u_port{k}" in boxes), default=None)
    north_bottom = min((boxes[f"u_port{k}"][1] for k in range(4, 6) if f"u_port{k}" in boxes), default=None)
    if south_top is None or north_bottom is None:
        report.check(level, "strip", False, "the partition rows are incomplete")
    else:
        report.check(level, "strip", south_top < notch[1] < north_bottom,
                     f"{south_top:.3f} to {notch[1]:.3f} um under the notch, to {north_bottom:.3f} um west of it")

    row = sorted((boxes[f"u_port{k}"] for k in range(4) if f"u_port{k}" in boxes), key=lambda b: b[0])
    gaps = [row[i + 1][0] - row[i][2] for i in range(len(row) - 1)]
    report.check(level, "channels", len(gaps) == 3 and all(0 < gap <= CHANNEL_MAX + 1e-3 for gap in gaps),
                 f"south-row channels {', '.join(f'{gap:.3f}' for gap in gaps)} um, at most {CHANNEL_MAX}")
    pair = sorted((boxes[f"u_port{k}"] for k in range(4, 6) if f"u_port{k}" in boxes), key=lambda b: b[0])
    gap = pair[1][0] - pair[0][2] if len(pair) == 2 else None
    report.check(level, "north_channel", gap is not None and 0 < gap <= CHANNEL_MAX + 1e-3,
                 f"between u_port4 and u_port5 {gap if gap is None else f'{gap:.3f}'} um, at most {CHANNEL_MAX}")

    intruders = []
    for component in design.components:
        if component[2] is None or component[1] == PARTITION:
            continue
        box = box_of(component, sizes)
        if overlap(box, notch) or any(overlap(box, part) for part in boxes.values()):
            intruders.append(component[0])
    report.check(level, "keepouts", not intruders,
                 f"cells in the notch or over a partition: {len(intruders)} {intruders[:3]}")

    ratio, core = utilization(design, sizes)
    print(f"INFO {level}:utilization: {100 * ratio:.1f}% of the rows' {core:.0f} um2, partitions included")

    pins = {p[0]: p for p in design.pins if p[1] not in ("POWER", "GROUND")}
    unplaced = [name for name, p in pins.items() if p[3] is None]
    report.check(level, "pins_placed", not unplaced, f"unplaced: {unplaced[:5] or 'none'}")

    def on(name, test):
        box = pins[name][3]
        return box is not None and test(box)

    west = [n for n in pins if n.startswith("ahb_") or n in ("hclk", "hresetn")]
    bad = [n for n in west if not on(n, lambda b: abs(b[0] - die[0]) < 0.01)]
    report.check(level, "pins_ahb_west", bool(west) and not bad, f"{len(west)} pins, off the west edge: {bad[:4] or 'none'}")

    bad = [n for n in pins if n == "tsu_start" and not on(n, lambda b: abs(b[2] - notch[0]) < 0.5 and b[1] >= notch[1])]
    report.check(level, "pins_tsu_start", "tsu_start" in pins and not bad, "tsu_start on the notch's west edge" if not bad else f"off the notch's west edge: {bad}")
    time_pins = [n for n in pins if n.startswith("tsu_time")]
    bad = [n for n in time_pins if not on(n, lambda b: abs(b[3] - notch[1]) < 0.5 and b[0] >= notch[0])]
    report.check(level, "pins_tsu_time", bool(time_pins) and not bad, f"{len(time_pins)} pins, off the notch's south edge: {bad[:4] or 'none'}")

    channels = [(row[i][2], row[i + 1][0]) for i in range(len(row) - 1)]
    problems = []
    spans = []
    for k in range(6):
        group = [n for n in pins if re.match(rf"dep{k}_", n)]
        if not group:
            problems.append(f"dep{k} has no pins")
            continue
        xs = [(pins[n][3][0] + pins[n][3][2]) / 2 for n in group if pins[n][3] is not None]
        low = [n for n in group if not on(n, lambda b: abs(b[1] - die[1]) < 0.01)]
        if low:
            problems.append(f"dep{k} off the south edge")
        if len(channels) == 3:
            west_x, east_x = channels[k // 2]
            if xs and (min(xs) < west_x - DEPARTURE_WING or max(xs) > east_x + DEPARTURE_WING):
                problems.append(f"dep{k} further than {DEPARTURE_WING} um from its channel")
        if xs:
            spans.append((min(xs), max(xs)))
    if len(spans) == 6 and any(spans[i][1] >= spans[i + 1][0] for i in range(5)):
        problems.append("departure groups not in port order")
    report.check(level, "pins_departures", not problems, "; ".join(problems) or "dep0 to dep5 on the south edge in port order, two at each channel's mouth")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="check this DEF in place of the level's placed one")
    parser.add_argument("levels", nargs="*", default=[PARTITION, TOP])
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = glob.glob(os.path.join(platform, "lef", "*.lef"))
    lefs += glob.glob(os.path.join(args.build, PARTITION, "views", f"{PARTITION}.lef"))
    sizes = read_lef_sizes(lefs)
    given = dict(item.split("=", 1) for item in args.defs)

    for level in args.levels:
        path = given.get(level, os.path.join(args.build, level, "4_place.def"))
        try:
            design = Def(path)
        except (OSError, AttributeError) as error:
            report.check(level, "read", False, f"cannot read {path}: {error}")
            continue
        try:
            if level == PARTITION:
                check_partition(report, design, sizes, settings, args.build)
            elif level == TOP:
                check_top(report, design, sizes, settings, args.build)
            else:
                report.check(level, "level", False, "no floorplan targets for this level")
        except (KeyError, ValueError, IndexError) as error:
            report.check(level, "run", False, f"the checks stopped: {error!r}")

    line = f"{report.passed} passed, {report.failed} failed"
    if report.skipped:
        line += f", {report.skipped} skipped"
    print(line)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
