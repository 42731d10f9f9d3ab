#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CLASSES = [
    ("reg_to_reg", "Between flip-flops"),
    ("into_srams", "Into SRAM pins"),
    ("from_srams", "From SRAM pins"),
    ("into_partitions", "Into partition pins"),
    ("from_partitions", "From partition pins"),
    ("into_clock_gates", "Into clock-gate enables"),
    ("from_inputs", "From inputs"),
    ("to_outputs", "To outputs"),
    ("ending_at_latches", "Ending at latches"),
    ("through_latches", "Through latches"),
    ("all", "All paths"),
]
LATCH_CLASSES = {"ending_at_latches", "through_latches", "all"}
SETUP_CORNERS = ["ss", "tt"]
HOLD_CORNERS = ["ff", "tt"]
REPORTS = ["session.txt", "classes_setup.txt", "classes_hold.txt", "paths_setup.txt", "paths_hold.txt",
           "histogram_setup.txt", "histogram_hold.txt", "checks.txt", "latency.txt", "clocks.txt", "session.log"]

ROW = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
TABLE_LINES = [
    re.compile(r"^$"),
    re.compile(r"^\S+ group .+$"),
    re.compile(r"^\s+Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
]
BIN = re.compile(r"^\[\s*(-?\d+\.\d+),\s*(-?\d+\.\d+)[)\]]: \**\s*\((\d+)\)$")
LATENCY = re.compile(r"^(\S+) (port_registers|registers|macros) (\d+) (\S+) (\S+) (\S+) (\S+)$")
CHECKS = [
    ("recovery", "Recovery (ps)"),
    ("removal", "Removal (ps)"),
    ("min_pulse_width", "Pulse width (ps)"),
    ("min_period", "Clock period (ps)"),
    ("max_slew", "Slew (ps)"),
    ("max_capacitance", "Capacitance (fF)"),
    ("max_fanout", "Fanout"),
]
CHECK_ROW = re.compile(r"^\S.*\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$")
GROUP_ROW = re.compile(r"^(?!Group\s)\S.*\s(-?\d+\.\d+)$")
CHECK_LINES = [
    re.compile(r"^$"),
    re.compile(r"^-+$"),
    re.compile(r"^max (slew|capacitance|fanout)$"),
    re.compile(r"^Group\s+Slack$"),
    re.compile(r"^No paths found\.$"),
    re.compile(r"^Pin\s+(Limit\s+\S+|Width\s+Width|Period\s+Period)\s+Slack$"),
    re.compile(r"^\s+(Required\s+Actual|Min)\s*$"),
]
SKEW = re.compile(r"^\s*(-?\d+\.\d+) (setup|hold) skew$")


class ReportError(Exception):
    pass


def read_classes(path):
    worst = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("class "):
            current = line.split(" ", 1)[1]
            if current not in dict(CLASSES) or current in worst:
                raise ReportError(f"{where}: unknown or repeated class '{current}'")
            worst[current] = None
            continue
        if current is None:
            raise ReportError(f"{where}: text before the first class")
        if line.startswith("not applicable:"):
            worst[current] = "n/a"
            continue
        if line == "No paths found.":
            worst[current] = worst[current] or "no path"
            continue
        match = ROW.match(line)
        if match:
            slack = float(match.group(5))
            if not isinstance(worst[current], float) or slack < worst[current]:
                worst[current] = slack
            continue
        if not any(pattern.match(line) for pattern in TABLE_LINES):
            raise ReportError(f"{where}: unparsed line '{line}'")
    missing = [name for name, _ in CLASSES if worst.get(name) is None]
    if missing:
        raise ReportError(f"{path}: no result for class {', '.join(missing)}")
    return worst


def read_session(path, level, mode, corner):
    fields = {}
    libraries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key == "library":
            libraries.append(value)
        elif key in ("level", "mode", "corner"):
            fields[key] = value
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    expected = {"level": level, "mode": mode, "corner": corner}
    if fields != expected:
        raise ReportError(f"{path}: session was {fields}, expected {expected}")
    corners = set()
    for library in libraries:
        match = re.search(r"_(SS|TT|FF)_|_(ss|tt|ff)$", library)
        if match:
            corners.add((match.group(1) or match.group(2)).lower())
    if corners != {corner}:
        raise ReportError(f"{path}: libraries of corners {sorted(corners)} in a {corner} session")


def read_paths(path):
    text = path.read_text()
    slacks = [float(value) for value in re.findall(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$", text, re.M)]
    if not slacks:
        raise ReportError(f"{path}: no path with a slack")
    return min(slacks)


def read_histogram(path):
    endpoints = 0
    failing = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = BIN.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
        count = int(match.group(3))
        endpoints += count
        if float(match.group(2)) <= 0.0:
            failing += count
    if not endpoints:
        raise ReportError(f"{path}: no endpoints")
    return endpoints, failing


def read_latency(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "clock group count min mean max spread":
        raise ReportError(f"{path}: no latency table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        match = LATENCY.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
        clock, group, count = match.group(1), match.group(2), int(match.group(3))
        rows[(clock, group)] = (count, *match.group(4, 5, 6, 7)) if count else None
    if not any(group == "registers" and value for (_, group), value in rows.items()):
        raise ReportError(f"{path}: no register latency")
    return rows


def read_skew(path):
    text = path.read_text()
    skew = {}
    for check in ("setup", "hold"):
        head = f"\n{check} skew\n"
        if head not in text:
            raise ReportError(f"{path}: no {check} skew section")
        section = text.split(head, 1)[1].split("\nhold skew\n", 1)[0]
        clock = None
        for line in section.splitlines():
            if line.startswith("Clock "):
                clock = line.split()[1]
            match = SKEW.match(line)
            if match:
                if clock is None:
                    raise ReportError(f"{path}: {check} skew without a clock")
                skew[(clock, check)] = float(match.group(1))
        if not any(key[1] == check for key in skew):
            raise ReportError(f"{path}: no {check} skew figure")
    return skew


def read_checks(path):
    worst = {}
    kind = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("check "):
            kind = line.split(" ", 1)[1]
            if kind not in dict(CHECKS) or kind in worst:
                raise ReportError(f"{path}:{number}: unknown or repeated check '{kind}'")
            worst[kind] = "none"
            continue
        if kind is None:
            raise ReportError(f"{path}:{number}: text before the first check")
        match = CHECK_ROW.match(line) or GROUP_ROW.match(line)
        if match:
            slack = float(match.group(1))
            worst[kind] = slack if not isinstance(worst[kind], float) else min(slack, worst[kind])
        elif not any(pattern.match(line) for pattern in CHECK_LINES):
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    missing = [name for name, _ in CHECKS if name not in worst]
    if missing:
        raise ReportError(f"{path}: no section for check {', '.join(missing)}")
    return worst


def read_log(path):
    errors = [line for line in path.read_text().splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    if errors:
        raise ReportError(f"{path}: {errors[0]}")


def read_session_folder(folder, level, mode, corner):
    for name in REPORTS:
        if not (folder / name).is_file():
            raise ReportError(f"{folder / name}: missing")
    read_log(folder / "session.log")
    read_session(folder / "session.txt", level, mode, corner)
    result = {
        "setup": read_classes(folder / "classes_setup.txt"),
        "hold": read_classes(folder / "classes_hold.txt"),
        "setup_path": read_paths(folder / "paths_setup.txt"),
        "hold_path": read_paths(folder / "paths_hold.txt"),
        "setup_endpoints": read_histogram(folder / "histogram_setup.txt"),
        "hold_endpoints": read_histogram(folder / "histogram_hold.txt"),
        "checks": read_checks(folder / "checks.txt"),
        "latency": read_latency(folder / "latency.txt"),
        "skew": read_skew(folder / "clocks.txt"),
    }
    for check in ("setup", "hold"):
        if result[check]["all"] != result[f"{check}_path"]:
            raise ReportError(f"{folder}: worst {check} slack {result[check]['all']} in the classes "
                              f"but {result[f'{check}_path']} in the paths")
    return result


def show(value):
    return f"{value:.2f}" if isinstance(value, float) else value


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def without_latches(classes):
    values = [value for name, value in classes.items() if name not in LATCH_CLASSES and isinstance(value, float)]
    return min(values) if values else "no path"


def summary(level, modes, results):
    columns = [(mode, "setup", corner) for mode in modes for corner in SETUP_CORNERS]
    columns += [(mode, "hold", corner) for mode in modes for corner in HOLD_CORNERS]
    header = ["Path class"] + [f"{mode} {check} {corner.upper()}" for mode, check, corner in columns]
    def class_row(name, label):
        cells = [results[(mode, corner)][check][name] for mode, check, corner in columns]
        return None if all(cell == "n/a" for cell in cells) else [label] + [show(cell) for cell in cells]

    rows = [class_row(name, label) for name, label in CLASSES if name not in LATCH_CLASSES]
    rows.append(["Worst apart from latches"] +
                [show(without_latches(results[(mode, corner)][check])) for mode, check, corner in columns])
    rows += [class_row(name, label) for name, label in CLASSES if name in LATCH_CLASSES]
    rows.append(["Failing endpoints"] +
                [f"{results[(mode, corner)][check + '_endpoints'][1]} of {results[(mode, corner)][check + '_endpoints'][0]}"
                 for mode, check, corner in columns])
    rows = [row for row in rows if row]
    text = [f"Timing of {level}", "=" * len(f"Timing of {level}"), ""]
    text.append("Written by ``scripts/timing_summary.py`` from the reports of each mode and corner beside it.")
    text.append("")
    text.append("Worst slack in ps by path class, from the routed layout and its extracted parasitics. "
                "Paths that start or end at a latch are counted only in the two latch rows and in the last row.")
    text.append("")
    text.append(table("Worst slack (ps)", header, rows))

    sessions = [(mode, corner) for mode in modes for corner in ("ss", "tt", "ff")]
    header = ["Check"] + [f"{mode} {corner.upper()}" for mode, corner in sessions]
    rows = []
    for kind, label in CHECKS:
        cells = [show(results[session]["checks"][kind]) for session in sessions]
        if any(cell != "none" for cell in cells):
            rows.append([label] + cells)
    text.append("Worst slack of the other timing and electrical checks, where the level has any.")
    text.append("")
    text.append(table("Other checks (worst slack)", header, rows))

    clocks = sorted({clock for result in results.values() for clock, _ in result["latency"]})
    corners = ["ss", "tt", "ff"]
    header = ["Clock", "Sinks"] + [f"{corner.upper()} min / mean / max (spread)" for corner in corners]
    rows = []
    for clock in clocks:
        for group, label in (("port_registers", "port registers"), ("registers", "all registers"), ("macros", "macro clock pins")):
            cells = []
            for corner in corners:
                value = results[(modes[0], corner)]["latency"].get((clock, group))
                cells.append("none" if value is None else f"{value[1]} / {value[2]} / {value[3]} ({value[4]})")
            if all(cell == "none" for cell in cells):
                continue
            rows.append([clock, label] + cells)
        for check in ("setup", "hold"):
            cells = [show(results[(modes[0], corner)]["skew"].get((clock, check), "none")) for corner in corners]
            rows.append([clock, f"{check} skew between joined registers"] + cells)
    text.append(f"Clock insertion delay in ps, {modes[0]} mode: the late arrival of the rising source edge at "
                "each sink's clock pin, and its spread over the group. A macro's own clock tree is not counted in "
                "its row, but is counted in the skew rows, which give the worst skew between registers joined "
                "by a path, with uncertainty and pessimism removal.")
    text.append("")
    text.append(table("Clock insertion delay and skew (ps)", header, rows))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="the level's timing folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    results = {}
    problems = []
    for mode in args.modes:
        for corner in ("ss", "tt", "ff"):
            try:
                results[(mode, corner)] = read_session_folder(args.folder / f"{mode}_{corner}", args.level, mode, corner)
            except (ReportError, OSError, ValueError) as error:
                problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"FAIL {problem}", file=sys.stderr)
        return 1

    text = summary(args.level, args.modes, results)
    if args.out:
        args.out.write_text(text)
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
