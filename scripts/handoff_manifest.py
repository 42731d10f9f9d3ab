#!/usr/bin/env python3
"""Write the manifest of the hand-off views.

One row a delivered file: its level, the view, its path under the hand-off
folder, the make target that built the file it was copied or written from,
its size and its sha256. Exits 1 if a file is missing.
"""
import argparse
import hashlib
import os
import sys

SPEF_NOTE = ("the only extraction corner: the kit has one set of extraction rules, "
             "and sign-off reads the same parasitics at SS, TT and FF")


def views(level, build, top):
    rows = [
        ("layout database", f"{level}.odb", f"{build}/{level}/final.odb", ""),
        ("GDS", f"{level}.gds", f"{build}/{level}/final.gds", ""),
        ("netlist", f"{level}.v", f"{build}/{level}/final.v", ""),
        ("SPEF", f"{level}.spef", f"{build}/{level}/final.spef", SPEF_NOTE),
    ]
    lef_note = ""
    if level == top:
        lef_note = ("obstructions cut back to the L outline, the notch left free of shapes; "
                    "the kit's technology LEF has no OVERLAP layer")
    rows.append(("LEF abstract", f"{level}.lef", f"{build}/{level}/views/{level}.lef", lef_note))
    for corner in ("ss", "tt", "ff"):
        rows.append((f"Liberty {corner.upper()}", f"{level}_{corner}.lib",
                     f"{build}/{level}/views/{level}_{corner}.lib", "written from constraints without driving cells"))
    for mode in ("func", "shift"):
        rows.append((f"SDC {mode}", f"{level}_{mode}.sdc", f"handoff-{level}", "the level's constraints with the mode set and their sourced files taken in"))
    return rows


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", default="burnet_txs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["level\tview\tfile\tbuilt by\tbytes\tsha256\tnote"]
    missing = 0
    for level in args.levels:
        for view, name, target, note in views(level, args.build, args.top):
            path = os.path.join(args.handoff, level, name)
            if not os.path.isfile(path):
                print(f"error: {path} is missing", file=sys.stderr)
                missing += 1
                continue
            lines.append("\t".join([level, view, f"{level}/{name}", target, str(os.path.getsize(path)),
                                    digest(path), note]))
    if missing:
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(lines) - 1} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
