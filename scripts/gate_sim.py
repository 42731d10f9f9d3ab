#!/usr/bin/env python3
"""Top-level testbench runs on the top's gate-level netlists, with the kit's cell models.

Each run builds and runs the testbench on one netlist of the top (synthesized or routed), with the
partitions as their RTL, and passes only on the bench's own BENCH PASS. Prints one line per run and a
final 'N passed, N failed' line; exits 1 if any run failed or could not run.

With --vcd, a single run (one netlist, one test) also dumps its switching activity for power and IR
analysis. The run fails if it wrote no dump.
"""
import argparse
import json
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402  (the kit's cell models and their other threshold flavours)

TOP_ONLY_MODULES = {"burnet_txs"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--design", default="design.json", help="design description with the RTL and bench files")
    parser.add_argument("--netlists", nargs="+", default=["synth", "final"])
    parser.add_argument("--tests", nargs="+", default=["config", "arm", "workload"])
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run")
    parser.add_argument("--work", help="folder for the file lists and logs; default BUILD/gatesim")
    parser.add_argument("--vcd", help="dump the switching activity of the run to this VCD file; "
                        "takes exactly one netlist and one test, and the simulator's dump option from GATE_SIM_DUMP")
    args = parser.parse_args()

    command = os.environ.get("GATE_SIM")
    platform = os.environ.get("PLATFORM_DIR")
    if not command or not platform:
        print("GATE_SIM and PLATFORM_DIR must be set")
        print("0 passed, 1 failed")
        return 1
    dump = os.environ.get("GATE_SIM_DUMP")
    if args.vcd and (len(args.netlists) != 1 or len(args.tests) != 1 or not dump):
        print("--vcd takes one netlist, one test and GATE_SIM_DUMP")
        print("0 passed, 1 failed")
        return 1
    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    partition_files = [path for path in design["files"]
                       if os.path.splitext(os.path.basename(path))[0] not in TOP_ONLY_MODULES]
    cell_dir = os.path.join(platform, "verilog", "stdcell")
    work = args.work or os.path.join(args.build, "gatesim")
    os.makedirs(work, exist_ok=True)

    passed = failed = 0
    for netlist in args.netlists:
        path = os.path.join(args.build, "burnet_txs", f"{netlist}.v")
        try:
            texts = [open(path).read()]
            models = os.path.join(work, f"other_vt_{netlist}.v")
            scan_shift.other_vt_models(texts, cell_dir, models)
        except (OSError, scan_shift.SetupError) as error:
            print(f"FAIL {netlist}: {error}")
            failed += len(args.tests)
            continue
        file_list = os.path.join(work, f"{netlist}.f")
        with open(file_list, "w") as handle:
            for name in scan_shift.KIT_CELL_FILES:
                handle.write(f"-v {os.path.join(cell_dir, name)}\n")
            handle.write(f"-v {models}\n")
            for model in sorted(os.listdir("sim/macros")):
                handle.write(os.path.join("sim/macros", model) + "\n")
            handle.write("\n".join(partition_files + [path] + design["bench"]["files"]) + "\n")
        for test in args.tests:
            log = os.path.join(work, f"{netlist}_{test}.log")
            run = shlex.split(command) + ["-f", file_list, f"+test={test}", f"+period_ns={period}"]
            if args.vcd:
                # a stale dump must never stand for this run
                if os.path.exists(args.vcd):
                    os.remove(args.vcd)
                run += shlex.split(dump) + [args.vcd]
            start = time.time()
            try:
                with open(log, "w") as handle:
                    status = subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
            text = open(log).read() if os.path.exists(log) else ""
            ok = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
            if args.vcd and not os.path.exists(args.vcd):
                ok = False
                text += f"ERROR no dump written to {args.vcd}\n"
            errors = [line for line in text.splitlines() if line.startswith("ERROR")]
            print(f"{'PASS' if ok else 'FAIL'} {netlist} test={test}: exit {status}, "
                  f"{len(errors)} errors, {time.time() - start:.0f} s, log {log}")
            for line in errors[:3]:
                print(f"    {line}")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
