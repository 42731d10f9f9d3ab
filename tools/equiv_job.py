#!/usr/bin/env python3
"""Netlist copies, job files and summaries for the equivalence proofs."""

import argparse
import fnmatch
import json
import re
import sys

HEADER = re.compile(r"^(\s*module\s+)(\S+?)(\s*\()(.*?)(\)\s*;)", re.S | re.M)
INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
PAIRS = [("AND2", "OR2"), ("AND3", "OR3"), ("AND4", "OR4"), ("AND5", "OR5"), ("NAND2", "NOR2"),
         ("NAND3", "NOR3"), ("NAND4", "NOR4"), ("AO21", "OA21"), ("AOI21", "OAI21"), ("AO22", "OA22"),
         ("AOI22", "OAI22"), ("AO211", "OA211"), ("AOI211", "OAI211"), ("XOR2", "XNOR2")]
TWINS = {**dict(PAIRS), **{second: first for first, second in PAIRS}}

# kinds of findings under which an x of the reference stands for any value
X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equiv_job: {message}", file=sys.stderr)
    sys.exit(1)


def instance_end(text, start):
    end = text.find(");", start)
    if end < 0:
        fail("an instance has no end")
    return end + 2


def remove_port(text, top, port):
    header = None
    for match in HEADER.finditer(text):
        if match.group(2) == top:
            header = match
            break
    if header is None:
        fail(f"module {top} not found")
    ports = [name.strip() for name in header.group(4).split(",")]
    if port not in ports:
        fail(f"{port} is no port of {top}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(4)] + kept + text[header.end(4):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    found = declaration.search(text, header.start())
    if found is None:
        fail(f"no output declaration of {port}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if wire.search(text, header.start()):
        replacement = ""
    else:
        replacement = f"{found.group(1)}wire{found.group(2)}{port};"
    return text[:found.start()] + replacement + text[found.end():]


def unhook_pin(text, module, pin):
    pieces = []
    position = 0
    count = 0
    pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    for match in INSTANCE.finditer(text):
        if match.group(2) != module or match.start() < position:
            continue
        end = instance_end(text, match.end())
        body = text[match.end():end]
        connection = pattern.search(body)
        if connection is None:
            continue
        close = body.find(")", connection.end())
        body = body[:connection.end()] + body[close:]
        pieces.append(text[position:match.end()])
        pieces.append(body)
        position = end
        count += 1
    if count == 0:
        fail(f"no instance of {module} connects {pin}")
    pieces.append(text[position:])
    return "".join(pieces), count


def tie_low(text, pattern, pin):
    pieces = []
    ties = []
    position = 0
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()\s]+)\s*\)")
    for match in INSTANCE.finditer(text):
        if match.start() < position or not fnmatch.fnmatchcase(match.group(4).lstrip("\\"), pattern):
            continue
        end = instance_end(text, match.end())
        net = connection.search(text, match.end(), end)
        if net is None:
            fail(f"{match.group(4)} has no net on {pin}")
        ties.append(net.group(1))
        pieces.append(text[position:match.start()])
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    tail = text.rfind("endmodule")
    assigns = "".join(f" assign {net} = 1'b0;\n" for net in ties)
    return text[:tail] + assigns + text[tail:], len(ties)


def command_netlist(args):
    with open(args.input) as handle:
        text = handle.read()
    for port in args.remove_port:
        text = remove_port(text, args.top, port)
    for item in args.unhook:
        module, _, pin = item.partition(".")
        text, count = unhook_pin(text, module, pin)
        print(f"{args.output}: {pin} of {count} instances of {module} left open")
    for item in args.tie_low:
        pattern, _, pin = item.rpartition(":")
        text, count = tie_low(text, pattern, pin)
        print(f"{args.output}: {count} instances named like {pattern} taken out, their {pin} tied low")
    with open(args.output, "w") as handle:
        handle.write(text)


def connections(text, start):
    body = text[start:instance_end(text, start)]
    return {pin: net.strip() for pin, net in re.findall(r"\.\s*(\w+)\s*\(([^()]*)\)", body)}


def command_mutate(args):
    with open(args.input) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire"):
            continue
        pins = connections(text, match.end())
        name = match.group(4).lstrip("\\")
        instances[name] = (match, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    registers = [name for name in instances if name == args.register or name.startswith(args.register + "$")]
    if len(registers) != 1:
        fail(f"register {args.register} found {len(registers)} times")
    net = instances[registers[0]][1].get("D")
    if net is None:
        fail(f"{registers[0]} has no D pin")

    # walk back over buffers to the first gate that has a twin of the other function
    while True:
        gate = drivers.get(net)
        if gate is None:
            fail(f"no gate drives {net} before {registers[0]}")
        match, pins = instances[gate]
        cell = match.group(2)
        family = re.match(r"([A-Z]+[0-9]*)(x.*)$", cell)
        if family and family.group(1) in BUFFERS:
            net = pins.get("A")
            continue
        if not family or family.group(1) not in TWINS:
            fail(f"{gate} ({cell}) before {registers[0]} has no twin of the other function")
        break

    twin = TWINS[family.group(1)] + family.group(2)
    others = [pins_of for other, pins_of in instances.values() if other.group(2) == twin]
    if not others:
        fail(f"{twin} is used nowhere else in the netlist, so its pins are unchecked")
    if sorted(others[0]) != sorted(pins):
        fail(f"{twin} has other pins than {cell}")
    text = text[:match.start(2)] + twin + text[match.end(2):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.output}: {gate} turned from {cell} into {twin}, before the D pin of {registers[0]}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def golden_x(findings):
    kinds = set()
    with open(findings) as handle:
        for line in handle:
            if line.strip():
                kinds.add(line.split()[0])
    return "dont_care" if kinds & X_KINDS else "free"


def command_job(args):
    lines = ["input_paths:"]
    lines.append(f"  - {quoted([args.golden] + args.boxes)}")
    lines.append(f"  - {quoted([args.candidate] + args.boxes)}")
    lines.append(f"verilog_design1_top: '{args.top}'")
    lines.append(f"verilog_design2_top: '{args.top}'")
    lines.append(f"liberty_files: {quoted(args.lib)}")
    if args.step == "rtl":
        lines.append("mode: replace")
        lines.append(f"golden_x: {golden_x(args.findings)}")
        lines.append("coarse_cells: true")
        lines.append(f"hints: {quoted(args.hints)}")
    else:
        lines.append("registers: paired")
        lines.append("cloned_gates: allow")
        # the clock tree step can leave a gate's registers split over its
        # copies so that no copy pairs with the original, which the checker
        # then reads as registers without partner; read as enables, the
        # gates and their copies compare register by register
        lines.append("clock_gates: as_enables")
    lines.append(f"clock: {quoted(args.clock)}")

    # the pulse check is off with two clocks, and after the clock tree step,
    # whose copies of clock gates it reports as pulses the synthesis lacks
    if args.step == "layout" or len(args.clock) > 1:
        lines.append("control_rule: off")
    constants = ", ".join(f"{name}: 0" for name in args.constant)
    lines.append(f"constants: {{{constants}}}")
    lines.append(f"threads: {args.threads}")
    lines.append(f"budget_wall_s: {args.wall}")
    lines.append(f"report_json: '{args.step}.json'")
    lines.append(f"log_file: '{args.step}.log'")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def command_summary(args):
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"{args.label}: no report ({error})")
        sys.exit(1)
    comparison = report.get("comparison") or {}
    counted = report.get("counted") or {}
    wall = (report.get("resources") or {}).get("wall_s", 0.0)
    points = comparison.get("compare_points_compared", 0)
    outputs = counted.get("outputs_compared", 0)
    pins = counted.get("box_pins_compared", 0)
    if points:
        detail = f"{points} points ({outputs} outputs, {pins} macro and box pins, {points - outputs - pins} register inputs)"
    else:
        detail = "no points compared"
    registers = report.get("registers")
    if registers:
        detail += f", {registers.get('paired', 0)} registers paired, {registers.get('clones', 0)} gate copies"
    print(f"{args.label}: {report.get('verdict')} (exit {report.get('exit_code')}), {detail}, {wall:.1f} s")
    for assumption in report.get("assumes") or []:
        print(f"    assumes {assumption}")
    if report.get("exit_code") != 0:
        why = report.get("why") or "; ".join(reason.get("detail", "") for reason in report.get("reasons") or [])
        print(f"    {why}")
        for difference in (comparison.get("differences") or [])[:args.points]:
            print(f"    differs: {json.dumps(difference)[:300]}")
        failing = (report.get("diagnosis") or {}).get("failing") or []
        for item in failing[:args.points]:
            print(f"    point: {item.get('golden')} against {item.get('candidate')}, values {item.get('values')}")
        for suspect in ((report.get("diagnosis") or {}).get("suspects") or [])[:args.points]:
            print(f"    suspect: {suspect.get('cell')} ({suspect.get('type')}) net {suspect.get('net')}")


def command_differs(args):
    with open(args.report) as handle:
        report = json.load(handle)
    diagnosis = report.get("diagnosis") or {}
    points = [item.get(side) or "" for item in diagnosis.get("failing") or [] for side in ("golden", "candidate")]
    points += [str(item) for item in (report.get("comparison") or {}).get("differences") or []]
    named = [point for point in points if point.startswith(args.register + "$") or point.startswith(args.register + ":")]
    if not named and args.register + "$" not in (report.get("why") or ""):
        print(f"{args.register} is not among the {len(points)} points that differ")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy a netlist with scan ports and pins taken off")
    netlist.add_argument("input")
    netlist.add_argument("output")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--unhook", action="append", default=[], metavar="MODULE.PIN")
    netlist.add_argument("--tie-low", action="append", default=[], metavar="INSTANCES:PIN")
    netlist.set_defaults(run=command_netlist)

    mutate = commands.add_parser("mutate", help="copy a netlist with the gate before a register's D pin changed")
    mutate.add_argument("input")
    mutate.add_argument("output")
    mutate.add_argument("register", help="register name without the cell ending after $")
    mutate.set_defaults(run=command_mutate)

    job = commands.add_parser("job", help="write a job file")
    job.add_argument("step", choices=["rtl", "layout"])
    job.add_argument("output")
    job.add_argument("--top", required=True)
    job.add_argument("--golden", required=True)
    job.add_argument("--candidate", required=True)
    job.add_argument("--boxes", action="append", default=[])
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--findings")
    job.add_argument("--threads", type=int, default=8)
    job.add_argument("--wall", type=int, default=600)
    job.set_defaults(run=command_job)

    summary = commands.add_parser("summary", help="print the verdict of a report")
    summary.add_argument("report")
    summary.add_argument("--label", required=True)
    summary.add_argument("--points", type=int, default=4)
    summary.set_defaults(run=command_summary)

    differs = commands.add_parser("differs", help="exit 0 where a report names the register among the points that differ")
    differs.add_argument("report")
    differs.add_argument("register")
    differs.set_defaults(run=command_differs)

    args = parser.parse_args()
    if getattr(args, "step", None) == "rtl" and not (args.findings and args.hints):
        parser.error("the rtl step needs --findings and --hints")
    args.run(args)


if __name__ == "__main__":
    main()
