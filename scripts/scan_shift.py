#!/usr/bin/env python3

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

PARTITION = "txs_port"
TOP = "burnet_txs"
CHAINS = 8
WINDOW = 64
KIT_CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


class SetupError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise SetupError(f"missing file {path}")
    return path


def read_chain_file(path, with_kind):
    rows = {}
    with open(need_file(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        columns = ["chain", "position", "instance"] + (["kind"] if with_kind else [])
        if header[:len(columns)] != columns:
            raise SetupError(f"{path}: header {header}, expected {columns}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(columns):
                raise SetupError(f"{path}:{number}: cannot parse line {line.strip()!r}")
            kind = fields[3] if with_kind else "flop"
            if kind not in ("flop", "latch", "partition"):
                raise SetupError(f"{path}:{number}: unknown kind {kind}")
            rows.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], kind))
    if not rows:
        raise SetupError(f"{path} lists no chains")
    if sorted(rows) != list(range(CHAINS)):
        raise SetupError(f"{path}: chains {sorted(rows)}, expected 0 to {CHAINS - 1}")
    for chain, entries in rows.items():
        entries.sort()
        if [entry[0] for entry in entries] != list(range(len(entries))):
            raise SetupError(f"{path}: positions of chain {chain} are not 0 to {len(entries) - 1}")
        rows[chain] = [(instance, kind) for _, instance, kind in entries]
    return rows


def netlist_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            continue
        cells[name[1:] if name.startswith("\\") else name] = cell
    return cells


def inverting(cell):
    # scan flops and the reset synchronizers' flops have only a QN output
    return 1 if cell.startswith("SDF") or "QN" in cell else 0


def expected_chains(level, build):
    partition_rows = read_chain_file(os.path.join(build, PARTITION, "scan_chains.tsv"), False)
    partition_cells = netlist_cells(open(need_file(os.path.join(build, PARTITION, "final.v"))).read())
    for chain, rows in partition_rows.items():
        for instance, _ in rows:
            cell = partition_cells.get(instance)
            if cell is None or not cell.startswith("SDF"):
                raise SetupError(f"{PARTITION} chain {chain}: {instance} is {cell or 'missing'} in the netlist, not a scan flop")
    partition_length = {chain: len(rows) for chain, rows in partition_rows.items()}
    if level == PARTITION:
        return partition_length, {chain: length % 2 for chain, length in partition_length.items()}

    top_rows = read_chain_file(os.path.join(build, TOP, "scan_chains.tsv"), True)
    top_text = open(need_file(os.path.join(build, TOP, "final.v"))).read()
    if re.search(rf"^\s*module\s+{PARTITION}\b", top_text, re.M):
        raise SetupError(f"the {TOP} netlist holds its own {PARTITION} module, which would clash with the partition's netlist")
    top_cells = netlist_cells(top_text)
    length = {}
    parity = {}
    for chain, rows in top_rows.items():
        stages = 0
        inversions = 0
        for instance, kind in rows:
            cell = top_cells.get(instance)
            if kind == "flop" and (cell is None or not cell.startswith(("SDF", "DFF"))):
                raise SetupError(f"{TOP} chain {chain}: {instance} is {cell or 'missing'} in the netlist, not a flop")
            if kind == "latch" and (cell is None or not cell.startswith("DLL")):
                raise SetupError(f"{TOP} chain {chain}: {instance} is {cell or 'missing'} in the netlist, not a low-transparent latch")
            if kind == "partition" and cell != PARTITION:
                raise SetupError(f"{TOP} chain {chain}: {instance} is {cell or 'missing'} in the netlist, not {PARTITION}")
            if kind == "flop":
                stages += 1
                inversions += inverting(cell)
            elif kind == "partition":
                stages += partition_length[chain]
                inversions += partition_length[chain]
        length[chain] = stages
        parity[chain] = inversions % 2
    return length, parity


def other_vt_models(netlist_texts, cell_dir, out_path):
    # the kit models regular threshold cells only, so each other flavour wraps its regular twin
    used = set()
    for text in netlist_texts:
        used.update(re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:L|SL))\s", text, re.M))
    headers = {}
    for name in KIT_CELL_FILES:
        text = open(need_file(os.path.join(cell_dir, name))).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            base, _, ports, body = match.groups()
            directions = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
            headers[base] = ([port.strip() for port in ports.split(",")] if ports else [], directions)
    lines = []
    for cell in sorted(used):
        base, flavour = re.match(r"(\w+)_ASAP7_75t_(L|SL)$", cell).groups()
        if base not in headers:
            raise SetupError(f"no model of {base} in the kit for {cell}")
        ports, directions = headers[base]
        lines.append(f"module {cell} ({', '.join(ports)});" if ports else f"module {cell};")
        for direction, names in directions:
            lines.append(f"  {direction} {names.strip()};")
        if ports:
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {base}_ASAP7_75t_R twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(out_path, "w") as models:
        models.write("\n".join(lines))
    return len(used)


def damage_netlist(source, target, chains_path, chain, position, mode):
    rows = read_chain_file(chains_path, chains_path.endswith(os.path.join(TOP, "scan_chains.tsv")))[chain]
    flops = [instance for instance, kind in rows if kind == "flop"]
    if position is None:
        position = len(flops) // 2
    if position < 2 or position >= len(flops):
        raise SetupError(f"chain {chain} has {len(flops)} flops in {source}, no flop {position} to damage")
    text = open(source).read()

    def block(instance):
        escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else instance + " "
        start = text.find(" " + escaped)
        if start < 0:
            raise SetupError(f"{instance} not found in {source}")
        return start, text.index(");", start) + 2

    start, end = block(flops[position])
    cell = text[start:end]
    if mode == "tie-low":
        new_net = "1'b0"
    else:
        back_start, back_end = block(flops[position - 2])
        new_net = re.search(r"\.QN\(([^)]*)\)", text[back_start:back_end]).group(1)
    damaged, count = re.subn(r"\.SI\([^)]*\)", f".SI({new_net})", cell)
    if count != 1:
        raise SetupError(f"{flops[position]} has {count} SI connections")
    with open(target, "w") as out:
        out.write(text[:start] + damaged + text[end:])
    return flops[position], position, new_net


def write_patterns(path, lengths):
    longest = max(lengths.values())
    fixed_cycles = 4 * ((longest + 16) // 4)
    random_cycles = 2 * longest + 2 * WINDOW
    bits = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        fixed = [(cycle + chain) % 4 >= 2 for cycle in range(fixed_cycles)]
        shuffled = [bool(generator.getrandbits(1)) for _ in range(random_cycles)]
        bits.append("".join("1" if bit else "0" for bit in fixed + shuffled))
    with open(path, "w") as patterns:
        for cycle in range(fixed_cycles + random_cycles):
            patterns.write("".join(bits[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
    return bits, fixed_cycles


def read_outputs(log_path):
    outputs = {}
    with open(log_path) as log:
        for line in log:
            if line.startswith("scan_out "):
                fields = line.split()
                if len(fields) != 3 or len(fields[2]) != CHAINS:
                    raise SetupError(f"cannot parse simulator line {line.strip()!r}")
                outputs[int(fields[1])] = fields[2].lower()
    return outputs


def check_chain(chain, pattern, output, length, parity, fixed_cycles):
    flip = {"0": "1", "1": "0"}
    inverted = "".join(flip[bit] for bit in pattern)
    tail = output[-WINDOW:]
    measured = None
    polarity = None
    for candidate, source in ((0, pattern), (1, inverted)):
        found = source.find(tail)
        if found >= 0 and source.find(tail, found + 1) < 0:
            measured = len(output) - WINDOW - found
            polarity = candidate
    expected = inverted if parity else pattern
    compared = output[length:]
    mismatches = sum(1 for got, want in zip(compared, expected) if got != want)
    unknown = sum(1 for got in compared if got not in "01")
    random_bits = len(compared) - fixed_cycles
    passed = measured == length and polarity == parity and mismatches == 0 and random_bits > length
    words = {0: "non-inverting", 1: "inverting", None: "unknown"}
    return passed, (
        f"chain {chain}: length {measured if measured is not None else 'not found'} (expected {length}), "
        f"{words[polarity]} (expected {words[parity]}), {fixed_cycles} + {random_bits} bits flushed, "
        f"{mismatches} mismatches, {unknown} unknown: {'PASS' if passed else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a routed netlist")
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default=None, help="scratch folder, build/scansim/LEVEL unless given")
    parser.add_argument("--damage", choices=["tie-low", "skip"], help="break one scan input in a copy of the netlist")
    parser.add_argument("--damage-chain", type=int, default=3)
    parser.add_argument("--damage-position", type=int, help="index among the chain's own flops, the middle one unless given")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    work = args.work or os.path.join(args.build, "scansim", args.level + ("_" + args.damage if args.damage else ""))
    os.makedirs(work, exist_ok=True)
    started = time.time()
    try:
        command = os.environ.get("SCAN_SIM")
        if not command:
            raise SetupError("SCAN_SIM (the simulator command) is not set; run through make scan-sim-LEVEL")
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        cell_dir = os.path.join(platform, "verilog", "stdcell")

        lengths, parities = expected_chains(args.level, args.build)
        netlists = [os.path.join(args.build, PARTITION, "final.v")]
        if args.level == TOP:
            netlists.append(os.path.join(args.build, TOP, "final.v"))

        if args.damage:
            source = netlists[-1]
            target = os.path.join(work, f"{args.level}_damaged.v")
            chains_path = os.path.join(args.build, args.level, "scan_chains.tsv")
            flop, position, net = damage_netlist(source, target, chains_path, args.damage_chain,
                                                 args.damage_position, args.damage)
            netlists[-1] = target
            print(f"damaged copy: SI of {flop} (chain {args.damage_chain}, flop {position}) now {net}")

        twins = os.path.join(work, "other_vt_cells.v")
        twin_count = other_vt_models([open(path).read() for path in netlists], cell_dir, twins)
        macros = sorted(os.path.join("sim", "macros", name) for name in os.listdir(os.path.join("sim", "macros"))
                        if name.endswith(".v"))
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as files:
            if args.level == TOP:
                files.write("+define+SCAN_TOP_LEVEL\n")
            for name in KIT_CELL_FILES:
                files.write(f"-v {os.path.join(cell_dir, name)}\n")
            files.write(f"-v {twins}\n")
            for path in macros + netlists + [os.path.join("tb", "scan", "scan_shift_tb.sv")]:
                files.write(need_file(path) + "\n")

        patterns, fixed_cycles = write_patterns(os.path.join(work, "patterns.txt"), lengths)
        cycles = len(patterns[0])
        print(f"{args.level}: {sum(lengths.values())} scan stages in {CHAINS} chains, {cycles} shift cycles, "
              f"{twin_count} cell models added for other threshold flavours")

        log_path = os.path.join(work, "sim.log")
        run = shlex.split(command) + ["-f", file_list, f"+pattern={os.path.join(work, 'patterns.txt')}"]
        with open(os.path.join(work, "command.txt"), "w") as record:
            record.write(shlex.join(run) + "\n")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise SetupError(f"simulation ran out of its {args.timeout} s, log {log_path}")
        if result.returncode != 0:
            raise SetupError(f"simulation exited with status {result.returncode}, log {log_path}")
        outputs = read_outputs(log_path)
        if sorted(outputs) != list(range(cycles + 1)):
            raise SetupError(f"simulation gave {len(outputs)} of {cycles + 1} output samples, log {log_path}")
    except SetupError as error:
        print(f"error: {error}")
        print(f"0 passed, {CHAINS} failed")
        return 2

    passed = 0
    for chain in range(CHAINS):
        output = "".join(outputs[cycle][CHAINS - 1 - chain] for cycle in range(cycles + 1))
        ok, line = check_chain(chain, patterns[chain], output, lengths[chain], parities[chain], fixed_cycles)
        passed += ok
        print(line)
    print(f"simulation and checks took {time.time() - started:.0f} s")
    print(f"{passed} passed, {CHAINS - passed} failed")
    return 0 if passed == CHAINS else 1


if __name__ == "__main__":
    sys.exit(main())
