#!/usr/bin/env python3
"""Functional ECO: the points whose logic a patch changes, and their fan-in cones.

The released and the patched synthesized netlists are cut at their registers,
clock gates, macros and ports, and each cut point that both have is proved
equal or not by Yosys. The patched netlist's fan-in cones of the points that
differ, and of the points that only it has, are written as Tcl lists for the
layout's ECO step, which builds them in the routed database.
"""
import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK"}


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    """A flat structural netlist: ports, and cells with their pin nets."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.cells = {}
        body = text[text.index(");") + 2:]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                for bit in self.port_bits(words[1]):
                    (self.inputs if words[0] == "input" else self.outputs).append(bit)
            elif words[0] in ("wire", "endmodule"):
                continue
            elif words[0] == "assign":
                sys.exit(f"eco_cone: {path}: assignments are not handled: {statement[:80]}")
            else:
                self.add_cell(statement)

    @staticmethod
    def statements(body):
        current = []
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("endmodule"):
                break
            if not line:
                continue
            current.append(line)
            if line.endswith(";"):
                yield " ".join(current)[:-1]
                current = []

    @staticmethod
    def port_bits(declaration):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            step = -1 if high >= low else 1
            return [f"{name.strip()}[{index}]" for name in names.split(",")
                    for index in range(high, low + step, step)]
        return [name.strip() for name in declaration.split(",")]

    def add_cell(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_cone: unparsed statement: {statement[:100]}")
        master, name, pins = match.groups()
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                connections[pin] = net
        self.cells[name] = (master, connections)


def is_boundary(master, directions):
    return SEQUENTIAL.match(master) or master not in directions or master.startswith(("fakeram", "txs_port"))


def label(kind, *parts):
    text = ":".join(parts)
    digest = hashlib.sha1(text.encode()).hexdigest()[:8]
    return f"{kind}_{re.sub(r'[^A-Za-z0-9]', '_', text)[:60]}_{digest}"


def cut_netlist(netlist, directions, out, side, keep=None):
    """The combinational part, with each boundary pin that both netlists
    have as a port of its own; the others are left open. Each output port
    is a gate of its own, so that no logic reads the port's wire: the proof
    takes every other point as equal, and logic that read a changed point
    through its port would be proved against the released netlist's value."""
    ports = []
    lines = []

    # only the ports may share names between the two sides
    def net_id(net):
        return f"\\{side}/{net} "

    def port(direction, name, line):
        if keep is None or name in keep:
            ports.append((direction, name))
            lines.append(line)

    for bit in netlist.inputs:
        name = label("pi", bit)
        port("input", name, f"  assign {net_id(bit)} = {name};")
    for bit in netlist.outputs:
        name = label("po", bit)
        port("output", name, f"  assign {name} = {net_id(bit)} ^ 1'b0;")
    for cell, (master, connections) in netlist.cells.items():
        pins = directions.get(master, {})
        if is_boundary(master, directions):
            for pin, net in connections.items():
                if pin in CLOCK_PINS:
                    continue
                direction = pins.get(pin, "OUTPUT" if pin in ("QN", "Q", "GCLK") else "INPUT")
                if direction == "OUTPUT":
                    name = label("q", cell, pin)
                    port("input", name, f"  assign {net_id(net)} = {name};")
                else:
                    name = label("d", cell, pin)
                    port("output", name, f"  assign {name} = {net_id(net)} ^ 1'b0;")
            continue
        connection_text = ", ".join(f".{pin}({net_id(net)})" for pin, net in connections.items())
        lines.append(f"  {master} \\{side}/{cell}  ({connection_text});")
    nets = set()
    for cell, (master, connections) in netlist.cells.items():
        nets.update(connections.values())
    nets.update(netlist.inputs)
    nets.update(netlist.outputs)
    with open(out, "w") as handle:
        handle.write(f"module cut ({', '.join(name for _, name in ports)});\n")
        for direction, name in ports:
            handle.write(f"  {direction} {name};\n")
        for net in sorted(nets):
            handle.write(f"  wire {net_id(net)};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    return {name for _, name in ports}


def changed_points(released, patched, directions, libraries, work):
    gold_ports = cut_netlist(released, directions, work / "gold.v", "gold")
    gate_ports = cut_netlist(patched, directions, work / "gate.v", "gate")
    common = gold_ports & gate_ports
    cut_netlist(released, directions, work / "gold.v", "gold", common)
    cut_netlist(patched, directions, work / "gate.v", "gate", common)
    script = []
    for library in libraries:
        plain = work / (Path(library).name.removesuffix(".gz"))
        if library.endswith(".gz"):
            plain.write_bytes(gzip.open(library).read())
        else:
            plain.write_bytes(Path(library).read_bytes())
        script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {plain}")
    script += [
        f"read_verilog {work / 'gold.v'}", "rename cut gold",
        f"read_verilog {work / 'gate.v'}", "rename cut gate",
        "hierarchy -check", "flatten", "opt_clean",
        "equiv_make gold gate equiv", "hierarchy -top equiv",
        "equiv_simple", "equiv_status",
    ]
    (work / "equiv.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "equiv.log"), "-s", str(work / "equiv.ys")],
                            capture_output=True, text=True)
    log = (work / "equiv.log").read_text() if (work / "equiv.log").exists() else ""
    if result.returncode != 0 or "Found" not in log:
        sys.exit(f"eco_cone: the proof did not run, see {work / 'equiv.log'}\n{result.stderr[-2000:]}")
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\?(\S+)_gold \\?\S+", log))
    summary = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven",
                        log, flags=re.S)
    if not summary:
        sys.exit(f"eco_cone: no summary in {work / 'equiv.log'}")
    compared = gold_ports & gate_ports
    outputs = {name for name in compared if name.startswith(("d_", "po_"))}
    changed = {name for name in outputs if name in unproven}
    if int(summary.group(3)) != len(changed):
        missing = sorted(name for name in unproven if name not in outputs)[:5]
        sys.exit(f"eco_cone: {summary.group(3)} unproven points, {len(changed)} of them outputs: {missing}")
    return changed, gate_ports - gold_ports, int(summary.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released top")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the combinational cells")
    parser.add_argument("--out", required=True, help="Tcl lists for the ECO step")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the cut netlists and the proof's log")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    released = Netlist(args.released)
    patched = Netlist(args.patched)
    if released.inputs != patched.inputs or released.outputs != patched.outputs:
        sys.exit("eco_cone: the patch changes the top's ports")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    changed, added_points, compared = changed_points(released, patched, directions, args.lib, work)

    # points by their cell and pin
    point_of = {}
    for cell, (master, connections) in patched.cells.items():
        if not is_boundary(master, directions):
            continue
        for pin in connections:
            point_of[label("d", cell, pin)] = ("cell", cell, pin)
    for bit in patched.outputs:
        point_of[label("po", bit)] = ("port", bit, None)

    new_cells = {cell for cell, (master, _) in patched.cells.items()
                 if is_boundary(master, directions) and cell not in released.cells}
    removed_cells = {cell for cell, (master, _) in released.cells.items()
                     if is_boundary(master, directions) and cell not in patched.cells}
    if removed_cells:
        sys.exit(f"eco_cone: the patch removes registers or macros: {sorted(removed_cells)[:5]}")

    driver = {}
    for cell, (master, connections) in patched.cells.items():
        for pin, net in connections.items():
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (cell, pin)
    inputs = set(patched.inputs)

    gates = set()
    cone_nets = set()

    def reference(net):
        """A net of the cone, or the routed database's object that drives it."""
        if net in inputs:
            return f"port:{net}"
        if net not in driver:
            sys.exit(f"eco_cone: net {net} has no driver")
        cell, pin = driver[net]
        master = patched.cells[cell][0]
        if is_boundary(master, directions) and cell not in new_cells:
            return f"cell:{cell}:{pin}"
        return f"net:{net}"

    def trace(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in cone_nets or net in inputs or net not in driver:
                continue
            cell, pin = driver[net]
            if is_boundary(patched.cells[cell][0], directions):
                continue
            cone_nets.add(net)
            if cell in gates:
                continue
            gates.add(cell)
            for other_pin, other in patched.cells[cell][1].items():
                if directions[patched.cells[cell][0]].get(other_pin) == "INPUT":
                    stack.append(other)

    # roots: the changed points, and every input pin of the new cells
    reconnect = []
    outputs = []
    for point in sorted(changed):
        kind, name, pin = point_of[point]
        if kind == "port":
            trace(name) if name in driver else None
            outputs.append((name, reference(name)))
        else:
            net = patched.cells[name][1][pin]
            trace(net)
            reconnect.append((name, pin, reference(net)))
    new_pins = []
    for cell in sorted(new_cells):
        master, connections = patched.cells[cell]
        for pin, net in sorted(connections.items()):
            direction = directions.get(master, {}).get(pin)
            if pin in CLOCK_PINS:
                new_pins.append((cell, pin, f"clock:{net}"))
            elif direction == "INPUT":
                trace(net)
                new_pins.append((cell, pin, reference(net)))
            elif direction == "OUTPUT":
                new_pins.append((cell, pin, f"net:{net}"))
    for cell in sorted(gates):
        master, connections = patched.cells[cell]
        for pin, net in sorted(connections.items()):
            new_pins.append((cell, pin, reference(net) if directions[master].get(pin) == "INPUT" else f"net:{net}"))

    def tcl(items):
        return "\n".join("    {" + " ".join("{" + str(part) + "}" for part in item) + "}" for item in items)

    with open(args.out, "w") as handle:
        handle.write("# generated by scripts/eco_cone.py: the patched top's cones for the ECO step\n")
        handle.write(f"set eco_registers {{\n{tcl((cell, patched.cells[cell][0]) for cell in sorted(new_cells))}\n}}\n")
        handle.write(f"set eco_gates {{\n{tcl((cell, patched.cells[cell][0]) for cell in sorted(gates))}\n}}\n")
        handle.write(f"set eco_pins {{\n{tcl(new_pins)}\n}}\n")
        handle.write(f"set eco_reconnect {{\n{tcl(reconnect)}\n}}\n")
        handle.write(f"set eco_outputs {{\n{tcl(outputs)}\n}}\n")

    with open(args.report, "w") as handle:
        handle.write(f"points compared: {compared}, changed: {len(changed)}, new: {len(added_points)}\n")
        handle.write(f"new registers: {len(new_cells)}, cone gates: {len(gates)}, cone nets: {len(cone_nets)}\n")
        handle.write(f"registers with a new next state: {len(reconnect)}, outputs: {len(outputs)}\n")
        for cell, pin, _ in reconnect:
            handle.write(f"changed {cell}/{pin}\n")
        for name, _ in outputs:
            handle.write(f"changed output {name}\n")
    print(open(args.report).read().split("\n", 3)[0:3])


if __name__ == "__main__":
    main()
