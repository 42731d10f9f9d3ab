#!/usr/bin/env python3
"""Generate the pin table of a level from its routed LEF abstract.

Writes doc/pins_<level>.rst: every signal pin with its direction, layer,
edge and position along that edge, and the supply pins. The pins are also
checked against the intended edges and order, and the script exits 1 (after
writing the table) if they differ.

txs_port: every signal pin on the north edge, west to east in the order of
--order (the floorplan's PARTITION_PIN_ORDER), each bus from bit 0 up.

burnet_txs: the edges of the specification. Departures on the south edge in
port order, the AHB-Lite slave with its clock and reset on the west edge,
tsu_start and core_clk on the notch's west edge and tsu_time on its south
edge. The notch is read from the routed DEF (--def).
"""
import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import notch_lef  # noqa: E402

EDGE_REACH = 1.0
SUPPLY_USES = ("POWER", "GROUND")

# the top's pins by the edge the specification gives them
TOP_EDGES = [
    (r"dep\d_(valid|ready|data)", "south"),
    (r"hclk|hresetn|ahb_\w+", "west"),
    (r"tsu_start|core_clk", "notch west"),
    (r"tsu_time", "notch south"),
]
# the floorplan also puts these on the west edge, which the specification leaves open
TOP_UNSPECIFIED = r"core_rst_n|scan_en|test_mode|scan_in|scan_out"


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) is not None else -1


def edge_of(box, size, notch):
    """Edge a pin shape lies on, and its position along that edge."""
    width, height = size
    middle_x = (box[0] + box[2]) / 2
    middle_y = (box[1] + box[3]) / 2
    if box[1] <= 1e-6:
        return "south", middle_x
    if box[3] >= height - 1e-6 and (notch is None or box[2] <= notch[0] + 1e-6):
        return "north", middle_x
    if box[0] <= 1e-6:
        return "west", middle_y
    if box[2] >= width - 1e-6 and (notch is None or box[3] <= notch[1] + 1e-6):
        return "east", middle_y
    if notch is not None:
        if notch[0] - EDGE_REACH <= box[2] <= notch[0] + 1e-6 and middle_y > notch[1]:
            return "notch west", middle_y
        if notch[1] - EDGE_REACH <= box[3] <= notch[1] + 1e-6 and middle_x > notch[0]:
            return "notch south", middle_x
    return "inside", middle_x


def collect(pins, size, notch):
    rows = []
    supplies = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            layers = sorted({layer for layer, box, line in pin["shapes"] if layer != "via"})
            supplies.append((pin["name"], pin["use"].lower(), layers, len(pin["shapes"])))
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        layer, box, line = pin["shapes"][0]
        edge, position = edge_of(box, size, notch)
        rows.append({"name": pin["name"], "direction": pin["direction"].lower(), "layer": layer,
                     "edge": edge, "position": position})
    return rows, supplies


def check_partition(rows, order):
    failures = []
    off_edge = [row["name"] for row in rows if row["edge"] != "north"]
    if off_edge:
        failures.append(f"{len(off_edge)} pins off the north edge: {' '.join(off_edge[:8])}")
    groups = order.split()
    expected = []
    for group in groups:
        bits = sorted((row["name"] for row in rows if bit_key(row["name"])[0] == group), key=bit_key)
        if not bits:
            failures.append(f"no pin of {group}")
        expected.extend(bits)
    unlisted = sorted({bit_key(row["name"])[0] for row in rows} - set(groups))
    if unlisted:
        failures.append(f"pins outside the order: {' '.join(unlisted)}")
    actual = [row["name"] for row in sorted(rows, key=lambda row: row["position"]) if row["edge"] == "north"]
    if actual != expected:
        for index, (seen, wanted) in enumerate(zip(actual, expected)):
            if seen != wanted:
                failures.append(f"north edge, pin {index + 1} from the west is {seen}, the order gives {wanted}")
                break
        else:
            failures.append(f"north edge holds {len(actual)} pins, the order gives {len(expected)}")
    return failures, []


def check_top(rows):
    failures = []
    unchecked = []
    for row in rows:
        base = bit_key(row["name"])[0]
        wanted = next((edge for pattern, edge in TOP_EDGES if re.fullmatch(pattern, base)), None)
        if wanted is None:
            if re.fullmatch(TOP_UNSPECIFIED, base):
                unchecked.append(row["name"])
                row["specified"] = "not given"
                continue
            failures.append(f"{row['name']} has no edge in the specification")
            continue
        row["specified"] = wanted
        if row["edge"] != wanted:
            failures.append(f"{row['name']} is on the {row['edge']} edge, the specification gives {wanted}")
    south = sorted((row for row in rows if row["edge"] == "south"), key=lambda row: row["position"])
    ports = [int(re.match(r"dep(\d)_", row["name"]).group(1)) for row in south if row["name"].startswith("dep")]
    if ports != sorted(ports):
        first = next(index for index in range(1, len(ports)) if ports[index] < ports[index - 1])
        failures.append(f"south edge out of port order: port {ports[first]} after port {ports[first - 1]}")
    if sorted(set(ports)) != list(range(6)):
        failures.append(f"south edge holds the departures of ports {sorted(set(ports))}")
    return failures, unchecked


def write_table(path, level, generator, rows, supplies, failures, unchecked, size, notch):
    edge_order = ["north", "west", "notch west", "notch south", "south", "east", "inside"]
    lines = []
    title = f"Pins of {level}"
    lines += [title, "=" * len(title), ""]
    lines += textwrap.wrap(f"Generated by ``{generator}`` (scripts/pin_table.py) from the routed LEF "
                           f"abstract of ``{level}``. Regenerate it rather than edit it.", 78) + [""]
    outline = f"The abstract is {size[0]:g} x {size[1]:g} um"
    if notch is not None:
        outline += (f", with the time-sync unit's notch from {notch[0]:g}, {notch[1]:g} um to the "
                    "northeast corner")
    lines += textwrap.wrap(outline + ". Positions are the pin centres in um from the southwest corner, "
                           "x along the north and south edges and y along the west edges. Each edge is "
                           "listed in increasing position.", 78) + [""]
    if failures:
        lines += ["The pins differ from the intended edges or order:", ""]
        lines += [f"* {failure}" for failure in failures] + [""]
    else:
        lines += ["Every pin checked is on its intended edge and in its intended order.", ""]
    if unchecked:
        lines += textwrap.wrap(f"The specification gives no edge for the {len(unchecked)} reset and test "
                               "pins marked *not given*, so their edge is not checked. The floorplan "
                               "places them on the west edge.", 78) + [""]

    for edge in edge_order:
        members = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["position"])
        if not members:
            continue
        heading = f"{edge.capitalize()} edge"
        lines += [heading, "-" * len(heading), ""]
        columns = ["Pin", "Direction", "Layer", "y (um)" if "west" in edge or edge == "east" else "x (um)"]
        if any("specified" in row for row in members):
            columns.append("Specified edge")
        lines += [".. list-table::", "   :header-rows: 1", ""]
        lines.append(f"   * - {columns[0]}")
        lines += [f"     - {column}" for column in columns[1:]]
        for row in members:
            lines.append(f"   * - ``{row['name']}``")
            lines.append(f"     - {row['direction']}")
            lines.append(f"     - {row['layer']}")
            lines.append(f"     - {row['position']:.3f}")
            if len(columns) == 5:
                lines.append(f"     - {row.get('specified', '')}")
        lines.append("")

    if supplies:
        lines += ["Supplies", "--------", ""]
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - Pin", "     - Use", "     - Layers",
                  "     - Shapes and vias"]
        for name, use, layers, count in supplies:
            lines += [f"   * - ``{name}``", f"     - {use}", f"     - {' '.join(layers) or 'vias only'}",
                      f"     - {count}"]
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--level", required=True, choices=["txs_port", "burnet_txs"])
    parser.add_argument("--order", help="partition pin groups, west to east")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the top, for its notch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        size, pins, _ = notch_lef.read_lef(args.lef)
        notch = None
        if args.level == "burnet_txs":
            if not args.def_path:
                parser.error("the top needs --def for its notch")
            _, notch = notch_lef.read_notch(args.def_path)
        rows, supplies = collect(pins, size, notch)
        if not rows:
            raise ValueError("no signal pins")
        if args.level == "txs_port":
            if not args.order:
                parser.error("the partition needs --order")
            failures, unchecked = check_partition(rows, args.order)
        else:
            failures, unchecked = check_top(rows)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.lef}: {error}")
        return 1

    write_table(args.out, args.level, f"make pin-table-{args.level}", rows, supplies,
                failures, unchecked, size, notch)
    counts = {}
    for row in rows:
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    print(f"{args.out}: {len(rows)} signal pins ({', '.join(f'{count} {edge}' for edge, count in counts.items())}), "
          f"{len(supplies)} supply pins")
    for failure in failures:
        print(f"FAIL {failure}")
    if unchecked:
        print(f"note: {len(unchecked)} pins have no edge in the specification and are not checked")
    print(f"{'FAIL' if failures else 'PASS'} pin check of {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
