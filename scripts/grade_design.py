#!/usr/bin/env python3
"""A level's design description at a grade: its core clock at the grade's period.

Writes a copy of a design.json whose core clock's period and target are the
grade's (from the grade's figures file, in ps) and whose flow constraints are
the grade's, for sign-off's configurations of the grade. Everything else,
files, bench and model among them, stays as the released description has it.
"""
import argparse
import json
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the released design.json")
    parser.add_argument("--figures", required=True, help="the grade's figures file")
    parser.add_argument("--sdc", required=True, help="the level's constraints at the grade")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = subprocess.run(["tclsh", "scripts/grade_figure.tcl", args.figures, "grade_core_period"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"grade_design: {result.stderr.strip()}")
    period_ns = round(float(result.stdout) / 1000.0, 6)
    if not Path(args.sdc).is_file():
        sys.exit(f"grade_design: no {args.sdc}")

    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} clocks on {args.clock}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    design["flow"]["sdc"] = [args.sdc]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    text = json.dumps(design, indent=2) + "\n"
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(f"grade_design: {out}: {args.clock} at {period_ns} ns, constraints {args.sdc}")


if __name__ == "__main__":
    main()
