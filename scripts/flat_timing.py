#!/usr/bin/env python3
"""Flat timing of the chip across its partition copies, against the top's view of them.

The layout tool's command comes from LAYOUT_RUN, and the kit's libraries from
LIBS_SS, LIBS_FF and MACRO_LIBS, as the Makefile exports them.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
SCRIPT = "flow/flat_timing.tcl"
SESSION_TIMEOUT = 1800

NUMBER = r"-?\d+\.\d+"
LINE_PATTERNS = {
    "level": re.compile(r"^level (\S+)$"),
    "corner": re.compile(r"^corner (ss|ff)$"),
    "mode": re.compile(r"^mode (func|shift|layout)$"),
    "netlist": re.compile(r"^netlist (flat|view)$"),
    "top_parasitics": re.compile(r"^top_parasitics (read|none)$"),
    "copies": re.compile(r"^copies (\d+)((?: \S+)*) ?$"),
    "annotation": re.compile(r"^annotation unannotated (\d+) partial (\d+)$"),
    "check": re.compile(
        rf"^(setup|hold) worst ({NUMBER}) tns ({NUMBER}) failing (\d+) endpoint (\S+)$"),
    "internal": re.compile(rf"^internal (setup|hold) worst ({NUMBER}) endpoint (\S+)$"),
    "boundary": re.compile(rf"^boundary (\S+) (setup|hold) ({NUMBER}) endpoint (\S+)$"),
    "boundary_none": re.compile(r"^boundary (\S+) (setup|hold) none$"),
}
FLOW_SUMMARY = re.compile(
    rf"^(setup|hold) at (SS|FF): worst ({NUMBER}) ps, total ({NUMBER}) ps over (\d+) endpoints$")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.failures = []

    def record(self, ok, label):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(label)
        return ok


def parse_report(path):
    """Returns the report's fields, or raises ValueError naming what is wrong."""
    if not os.path.isfile(path):
        raise ValueError(f"report {path} missing")
    fields = {"checks": {}, "boundary": {}}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            for key, pattern in LINE_PATTERNS.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line!r}")
            if key == "check":
                check, worst, total, failing, endpoint = match.groups()
                fields["checks"][check] = {
                    "worst": float(worst), "tns": float(total),
                    "failing": int(failing), "endpoint": endpoint}
            elif key == "internal":
                check, worst, endpoint = match.groups()
                fields.setdefault("internal", {})[check] = (float(worst), endpoint)
            elif key == "boundary":
                copy, check, worst, endpoint = match.groups()
                fields["boundary"].setdefault(copy, {})[check] = (float(worst), endpoint)
            elif key == "boundary_none":
                copy, check = match.groups()
                fields["boundary"].setdefault(copy, {})[check] = None
            elif key == "copies":
                fields["copies"] = match.group(2).split()
                if len(fields["copies"]) != int(match.group(1)):
                    raise ValueError(f"{path}:{number}: copy count does not match the names")
            elif key == "annotation":
                fields["unannotated"] = int(match.group(1))
                fields["partial"] = int(match.group(2))
            else:
                fields[key] = match.group(1)
    for key in ("level", "corner", "mode", "netlist", "top_parasitics", "copies", "unannotated"):
        if key not in fields:
            raise ValueError(f"{path}: no '{key}' line")
    for check in ("setup", "hold"):
        if check not in fields["checks"]:
            raise ValueError(f"{path}: no '{check}' line")
        if check not in fields.get("internal", {}):
            raise ValueError(f"{path}: no 'internal {check}' line")
    for copy in fields["copies"]:
        for check in ("setup", "hold"):
            if fields["boundary"].get(copy, {}).get(check) is None:
                raise ValueError(f"{path}: no {check} path through the boundary of {copy}")
    return fields


def parse_flow_summary(path):
    """Worst slacks of the flow's final report, keyed by (check, corner)."""
    if not os.path.isfile(path):
        raise ValueError(f"flow report {path} missing")
    found = {}
    with open(path) as summary:
        for line in summary:
            match = FLOW_SUMMARY.match(line.strip())
            if match:
                found[(match.group(1), match.group(2).lower())] = float(match.group(3))
    for key in (("setup", "ss"), ("hold", "ss"), ("setup", "ff"), ("hold", "ff")):
        if key not in found:
            raise ValueError(f"{path}: no {key[0]} figure at {key[1].upper()}")
    return found


def run_session(args, name, environment):
    """Runs one timing session; returns (report path, seconds, error or None)."""
    report = os.path.join(args.out, f"{name}.txt")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    command = shlex.split(os.environ["LAYOUT_RUN"]) + [SCRIPT]
    env = dict(os.environ, REPORT=report, **environment)
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        return report, time.monotonic() - start, f"timed out after {SESSION_TIMEOUT} s (log {log})"
    except OSError as error:
        return report, time.monotonic() - start, f"could not start: {error}"
    seconds = time.monotonic() - start
    if result.returncode != 0:
        return report, seconds, f"exit {result.returncode} (log {log})"
    return report, seconds, None


def text(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="top module name")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--top-spef", default="", help="top parasitics")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--partition", required=True, help="partition module name")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--partition-sdc", required=True)
    parser.add_argument("--views", required=True, help="folder of the partition's timing views")
    parser.add_argument("--flow-summary", required=True, help="the partition's final summary")
    parser.add_argument("--copies", type=int, required=True, help="partition copies in the top")
    parser.add_argument("--stand-in", action="store_true",
                        help="time a top that has no parasitics yet; never passes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    tally = Tally()
    lines = []
    missing = []

    # inputs
    needed = [args.top, args.top_sdc, args.partition_netlist, args.partition_spef,
              args.partition_sdc, args.flow_summary, SCRIPT]
    needed += [os.path.join(args.views, f"{args.partition}_{corner}.lib") for corner in CORNERS]
    if args.stand_in:
        tally.record(False, "top parasitics: none read (stand-in top)")
    else:
        needed.append(args.top_spef)
    for variable in ("LAYOUT_RUN", "LIBS_SS", "LIBS_FF", "MACRO_LIBS"):
        if not os.environ.get(variable):
            missing.append(f"environment variable {variable}")
    for path in needed:
        if not path or not os.path.isfile(path):
            missing.append(path or "top SPEF (none given)")
    for item in missing:
        tally.record(False, f"missing input: {item}")
    if missing:
        return finish(args, tally, lines)

    common = {"PARTITION": args.partition, "PARTITION_NETLIST": args.partition_netlist,
              "PARTITION_SPEF": args.partition_spef, "PARTITION_LIB_DIR": args.views,
              "FLAT_STAND_IN": "1" if args.stand_in else "0"}
    timings = []

    # partition alone against the flow's own report
    # the flow reports in its layout mode, with the scan enable free, so the partition alone is timed so too
    lines.append(f"{args.partition} alone, own parasitics, the flow's layout mode, against the flow's final report")
    lines.append(f"{'corner':6} {'check':5} {'flat':>9} {'all':>9} {'flow':>9} {'gap':>7}  result")
    try:
        flow = parse_flow_summary(args.flow_summary)
    except ValueError as error:
        tally.record(False, str(error))
        flow = None
    for corner in CORNERS:
        name = f"{args.partition}_{corner}_layout_flat"
        report, seconds, error = run_session(args, name, dict(
            common, LEVEL=args.partition, NETLIST=args.partition_netlist, SPEF=args.partition_spef,
            SDC_FILE=args.partition_sdc, FLAT_CORNER=corner, FLAT_NETLIST="flat", SIGNOFF_MODE="layout"))
        timings.append((name, seconds))
        if error:
            tally.record(False, f"{name}: {error}")
            continue
        try:
            fields = parse_report(report)
        except ValueError as error:
            tally.record(False, str(error))
            continue
        if (fields["level"], fields["corner"], fields["mode"]) != (args.partition, corner, "layout"):
            tally.record(False, f"{name}: report is for another session")
            continue
        # A session with one corner loaded places the port budgets' reference apart from the flow's session
        # with two, so a port path can differ from the flow's figure: the gap is shown, and every path must
        # not fail.
        for check in ("setup", "hold"):
            flat = fields["internal"][check][0]
            whole = fields["checks"][check]["worst"]
            reference = flow[(check, corner)] if flow else None
            gap = None if reference is None else whole - reference
            ok = reference is not None and flat >= 0 and whole >= 0
            tally.record(ok, f"{args.partition} alone {check} at {corner.upper()}: "
                             f"flat between registers {text(flat)}, all paths {text(whole)}, flow {text(reference)}")
            lines.append(f"{corner.upper():6} {check:5} {text(flat):>9} {text(whole):>9} {text(reference):>9} "
                         f"{text(gap):>7}  {'pass' if ok else 'FAIL'}")
    lines.append("")

    # whole chip, flat and with the partition's views
    results = {}
    for corner in CORNERS:
        for mode in MODES:
            for netlist in ("flat", "view"):
                name = f"top_{corner}_{mode}_{netlist}"
                report, seconds, error = run_session(args, name, dict(
                    common, LEVEL=args.level, NETLIST=args.top,
                    SPEF="" if args.stand_in else args.top_spef, SDC_FILE=args.top_sdc,
                    FLAT_CORNER=corner, FLAT_NETLIST=netlist, SIGNOFF_MODE=mode))
                timings.append((name, seconds))
                if error:
                    tally.record(False, f"{name}: {error}")
                    continue
                try:
                    fields = parse_report(report)
                except ValueError as error:
                    tally.record(False, str(error))
                    continue
                if (fields["corner"], fields["mode"], fields["netlist"]) != (corner, mode, netlist):
                    tally.record(False, f"{name}: report is for another session")
                    continue
                if len(fields["copies"]) != args.copies:
                    tally.record(False, f"{name}: {len(fields['copies'])} copies of "
                                        f"{args.partition}, {args.copies} expected")
                    continue
                results[(corner, mode, netlist)] = fields

    # Every path is judged flat, the top's ports too. A port budget counts from the mean clock arrival
    # at the registers, which flat timing takes over the partitions' registers as well, so the port
    # paths meet their budgets against both references only when both levels are clocked together.
    title = "whole chip, flat" + (" (stand-in top: placed only, no top parasitics)" if args.stand_in else "")
    lines.append(title)
    lines.append(f"{'corner':6} {'mode':5} {'check':5} {'between registers':>17} {'all paths':>10} {'tns':>12} "
                 f"{'failing':>8}  {'partial':>7}  endpoint of the worst between registers")
    for corner in CORNERS:
        for mode in MODES:
            fields = results.get((corner, mode, "flat"))
            if fields is None:
                lines.append(f"{corner.upper():6} {mode:5} no result")
                continue
            for check in ("setup", "hold"):
                figures = fields["checks"][check]
                internal, endpoint = fields["internal"][check]
                tally.record(internal >= 0, f"flat {check} between registers at {corner.upper()} in {mode}: "
                                            f"worst {internal:.2f} ps at {endpoint}")
                if not args.stand_in:
                    tally.record(figures["worst"] >= 0, f"flat {check} of all paths at {corner.upper()} in "
                                                        f"{mode}: worst {figures['worst']:.2f} ps at "
                                                        f"{figures['endpoint']}")
                lines.append(f"{corner.upper():6} {mode:5} {check:5} {internal:17.2f} {figures['worst']:10.2f} "
                             f"{figures['tns']:12.2f} {figures['failing']:8d}  {fields['partial']:7d}  {endpoint}")
            if not args.stand_in:
                tally.record(fields["partial"] == 0,
                             f"flat at {corner.upper()} in {mode}: {fields['partial']} drivers with "
                             f"parasitics on part of their net")
    lines.append("")

    lines.append("whole chip, the top's own timing with the partition's views, ports included")
    lines.append(f"{'corner':6} {'mode':5} {'check':5} {'worst':>10} {'tns':>12} {'failing':>8}  endpoint")
    for corner in CORNERS:
        for mode in MODES:
            fields = results.get((corner, mode, "view"))
            if fields is None:
                lines.append(f"{corner.upper():6} {mode:5} no result")
                tally.record(False, f"view at {corner.upper()} in {mode}: no result")
                continue
            for check in ("setup", "hold"):
                figures = fields["checks"][check]
                tally.record(figures["worst"] >= 0, f"view {check} at {corner.upper()} in {mode}: worst "
                                                    f"{figures['worst']:.2f} ps at {figures['endpoint']}")
                lines.append(f"{corner.upper():6} {mode:5} {check:5} {figures['worst']:10.2f} "
                             f"{figures['tns']:12.2f} {figures['failing']:8d}  {figures['endpoint']}")
    lines.append("")

    lines.append("boundary of each copy, worst slack in ps through its pins: flat, the top's view, "
                 "and flat minus view")
    lines.append(f"{'copy':8} {'corner':6} {'mode':5} {'setup':>9} {'view':>9} {'diff':>8}   "
                 f"{'hold':>9} {'view':>9} {'diff':>8}")
    for corner in CORNERS:
        for mode in MODES:
            flat = results.get((corner, mode, "flat"))
            view = results.get((corner, mode, "view"))
            if flat is None or view is None:
                lines.append(f"{'-':8} {corner.upper():6} {mode:5} no result")
                continue
            for copy in flat["copies"]:
                row = f"{copy:8} {corner.upper():6} {mode:5}"
                for check in ("setup", "hold"):
                    flat_slack = flat["boundary"][copy][check][0]
                    view_entry = view["boundary"].get(copy, {}).get(check)
                    if view_entry is None:
                        tally.record(False, f"view of {copy} at {corner.upper()} in {mode}: no {check} figure")
                        row += f" {flat_slack:9.2f} {'-':>9} {'-':>8}  "
                        continue
                    row += f" {flat_slack:9.2f} {view_entry[0]:9.2f} {flat_slack - view_entry[0]:8.2f}  "
                lines.append(row.rstrip())
    lines.append("")
    lines.append("All paths are judged flat, the top's ports included, whose budgets there count from the mean "
                 "clock arrival over the partitions' registers too; the top's own timing judges them against "
                 "its own registers.")
    lines.append("The gaps between flat and view timing are reported, not judged. Drivers without "
                 "parasitics are reported in the session files and not judged, because the "
                 "partition's unused memory outputs have none.")
    lines.append("")
    lines.append("sessions: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in timings))
    return finish(args, tally, lines)


def finish(args, tally, lines):
    if tally.failures:
        if lines:
            lines.append("")
        lines.append("failed:")
        lines.extend(f"  {label}" for label in tally.failures)
    lines.append("")
    lines.append(f"{tally.passed} passed, {tally.failed} failed")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as output:
        output.write(summary)
    sys.stdout.write(summary)
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
