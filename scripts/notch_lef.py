#!/usr/bin/env python3
"""Cut the top's abstract back to its L outline, or check that it is.

The abstract writer covers the whole bounding box with obstructions, the
time-sync unit's notch included. With --out, every obstruction rectangle is
replaced by the parts of it that lie outside the notch. With --check, the
abstract is read back and each shape is judged: no obstruction and no pin
shape may overlap the notch, and the pins that serve the time-sync unit must
lie along its edges. The notch is taken from the routed DEF, as the hard
placement blockage at the die's northeast corner, and must match the planned
size given by --notch. Exits 1 on any failure, or if a file can't be read.
"""
import argparse
import re
import sys

# pins that the time-sync unit reaches from the notch, by the notch edge they face
NOTCH_PINS = {"tsu_start": "west", "core_clk": "west", "tsu_time": "south"}
EDGE_REACH = 1.0
SITE_WIDTH = 0.054


def read_notch(def_path):
    units = None
    die = None
    blockages = []
    in_blockages = False
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and "PLACEMENT" in line and "SOFT" not in line:
                numbers = [float(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                blockages.append(numbers[:4])
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{def_path}: no UNITS or rectangular DIEAREA")
    die = [value / units for value in die]
    for box in blockages:
        box = [value / units for value in box]
        if abs(box[2] - die[2]) < 1e-6 and abs(box[3] - die[3]) < 1e-6:
            return die, box
    raise ValueError(f"{def_path}: no hard placement blockage at the northeast corner")


def via_extent(lines):
    """Bounding box of a VIA definition, as (x_low, y_low, x_high, y_high)."""
    boxes = []
    params = {}
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "RECT":
            boxes.append([float(value) for value in words[1:5]])
        elif words[0] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            params[words[0]] = [float(value) for value in words[1:]]
        elif words[0] == "POLYGON":
            values = [float(value) for value in words[1:]]
            xs = values[0::2]
            ys = values[1::2]
            boxes.append([min(xs), min(ys), max(xs), max(ys)])
    if "CUTSIZE" in params:
        cut_x, cut_y = params["CUTSIZE"]
        space_x, space_y = params.get("CUTSPACING", [0.0, 0.0])
        rows, columns = params.get("ROWCOL", [1, 1])
        enclosure = params.get("ENCLOSURE", [0.0, 0.0, 0.0, 0.0])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
        origin_x, origin_y = params.get("ORIGIN", [0.0, 0.0])
        offset = params.get("OFFSET", [0.0, 0.0, 0.0, 0.0])
        shift_x = origin_x + max(abs(offset[0]), abs(offset[2]))
        shift_y = origin_y + max(abs(offset[1]), abs(offset[3]))
        boxes.append([-half_x - abs(shift_x), -half_y - abs(shift_y), half_x + abs(shift_x), half_y + abs(shift_y)])
    if not boxes:
        raise ValueError("a VIA definition with no shape")
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def read_lef(path):
    """Size, via extents, pins (name, direction, use, shapes) and obstructions."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    vias = {}
    pins = []
    obstructions = []
    size = None
    index = 0
    section = None
    pin = None
    layer = None
    while index < len(lines):
        words = lines[index].replace(";", " ").split()
        index += 1
        if not words:
            continue
        keyword = words[0]
        if section is None and keyword == "VIA" and len(words) >= 2:
            name = words[1]
            body = []
            while not lines[index].strip().startswith("END " + name):
                body.append(lines[index])
                index += 1
            index += 1
            vias[name] = via_extent(body)
        elif keyword == "MACRO":
            section = "macro"
        elif keyword == "SIZE" and section == "macro":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and section == "macro":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            pins.append(pin)
            section = "pin"
        elif keyword == "END" and section == "pin" and len(words) >= 2 and pin and words[1] == pin["name"]:
            section = "macro"
            pin = None
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "OBS" and section == "macro":
            section = "obs"
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = "macro"
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON", "VIA") and section in ("pin", "obs"):
            if keyword == "RECT":
                values = [float(value) for value in words[1:] if value != "MASK"]
                box = values[-4:]
            elif keyword == "POLYGON":
                values = [float(value) for value in words[1:] if value != "MASK"]
                box = [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])]
            else:
                x, y, name = float(words[1]), float(words[2]), words[3]
                if name not in vias:
                    raise ValueError(f"{path}: via {name} is not defined in the file")
                extent = vias[name]
                box = [x + extent[0], y + extent[1], x + extent[2], y + extent[3]]
            shape = (layer if keyword != "VIA" else "via", box, index)
            if section == "pin":
                pin["shapes"].append(shape)
            else:
                obstructions.append(shape)
    if size is None:
        raise ValueError(f"{path}: no MACRO SIZE")
    return size, pins, obstructions


def overlaps(box, notch):
    return box[0] < notch[2] - 1e-6 and box[2] > notch[0] + 1e-6 and box[1] < notch[3] - 1e-6 and box[3] > notch[1] + 1e-6


def subtract(box, notch):
    """Parts of box outside notch, as at most four rectangles."""
    if not overlaps(box, notch):
        return [box]
    x_low, y_low, x_high, y_high = box
    parts = []
    if y_low < notch[1]:
        parts.append([x_low, y_low, x_high, notch[1]])
    if y_high > notch[3]:
        parts.append([x_low, notch[3], x_high, y_high])
    middle_low = max(y_low, notch[1])
    middle_high = min(y_high, notch[3])
    if x_low < notch[0]:
        parts.append([x_low, middle_low, notch[0], middle_high])
    if x_high > notch[2]:
        parts.append([notch[2], middle_low, x_high, middle_high])
    return [part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def cut_obstructions(lef_path, out_path, notch):
    with open(lef_path) as handle:
        lines = handle.read().splitlines()
    output = []
    in_obs = False
    in_macro = False
    cut = 0
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            in_macro = True
        elif in_macro and words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["RECT"]:
            box = [float(value) for value in words[-4:]]
            parts = subtract(box, notch)
            if parts != [box]:
                cut += 1
                indent = line[:len(line) - len(line.lstrip())]
                for part in parts:
                    output.append(f"{indent}RECT  {' '.join(number(value) for value in part)} ;")
                continue
        output.append(line)
    with open(out_path, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"{lef_path}: {cut} obstruction rectangles cut back to the L outline")


def notch_edge(box, notch):
    """Distance from the notch edge the box faces, or None if it faces none."""
    if box[2] <= notch[0] + 1e-6 and box[3] > notch[1] and box[1] < notch[3]:
        return "west", notch[0] - box[2]
    if box[3] <= notch[1] + 1e-6 and box[2] > notch[0] and box[0] < notch[2]:
        return "south", notch[1] - box[3]
    return None, None


def check(lef_path, notch, planned_die):
    failures = 0
    size, pins, obstructions = read_lef(lef_path)
    print(f"size {number(size[0])} x {number(size[1])} um, notch {number(notch[0])},{number(notch[1])} "
          f"to {number(notch[2])},{number(notch[3])}")
    if abs(size[0] - notch[2]) > 1e-6 or abs(size[1] - notch[3]) > 1e-6:
        print(f"FAIL size: the notch does not reach the northeast corner of the {size} outline")
        failures += 1
    if planned_die and (abs(size[0] - planned_die[0]) >= SITE_WIDTH or abs(size[1] - planned_die[1]) > 1e-6):
        print(f"FAIL size: {size} against the planned {planned_die[0]} x {planned_die[1]} um")
        failures += 1

    inside = [shape for shape in obstructions if overlaps(shape[1], notch)]
    for layer, box, line in inside[:20]:
        print(f"FAIL obstruction on {layer} at line {line}: {box}")
    failures += len(inside)
    layers = sorted({shape[0] for shape in obstructions})
    print(f"{'FAIL' if inside else 'PASS'} obstructions: {len(inside)} of {len(obstructions)} "
          f"overlap the notch, on {len(layers)} layers ({' '.join(layers)})")

    edge_pins = 0
    shapes = 0
    short = {}
    for pin in pins:
        base = pin["name"].split("[")[0]
        for layer, box, line in pin["shapes"]:
            shapes += 1
            if overlaps(box, notch):
                print(f"FAIL pin {pin['name']} on {layer} at line {line} lies in the notch: {box}")
                failures += 1
        if base in NOTCH_PINS:
            edge_pins += 1
            faces = [notch_edge(box, notch) for layer, box, line in pin["shapes"]]
            good = [gap for edge, gap in faces if edge == NOTCH_PINS[base] and gap <= EDGE_REACH]
            if len(good) != len(faces) or not faces:
                print(f"FAIL pin {pin['name']}: not within {EDGE_REACH} um of the notch's "
                      f"{NOTCH_PINS[base]} edge: {faces}")
                failures += 1
            elif max(good) > 1e-6:
                short.setdefault((NOTCH_PINS[base], number(max(good))), []).append(pin["name"])
    print(f"pins: {len(pins)} with {shapes} shapes, {edge_pins} of them on the notch edges")
    for (edge, gap), names in sorted(short.items()):
        print(f"note: {len(names)} pins stop {gap} um short of the notch's {edge} edge ({names[0]} ...)")
    if edge_pins == 0:
        print("FAIL notch pins: none found")
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'} {lef_path}: {failures} failures")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--notch", required=True, help="planned notch width and height, um")
    parser.add_argument("--die", help="planned die width and height, um")
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if bool(args.out) == args.check:
        parser.error("give exactly one of --out and --check")

    try:
        die, notch = read_notch(args.def_path)
        planned = [float(value) for value in args.notch.split()]
        size = (notch[2] - notch[0], notch[3] - notch[1])
        if abs(size[0] - planned[0]) >= SITE_WIDTH or abs(size[1] - planned[1]) > 1e-6:
            print(f"FAIL notch: {size} in the layout against the planned {planned}")
            return 1
        if args.out:
            cut_obstructions(args.lef, args.out, notch)
            return 0
        planned_die = [float(value) for value in args.die.split()] if args.die else None
        return 1 if check(args.lef, notch, planned_die) else 0
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
