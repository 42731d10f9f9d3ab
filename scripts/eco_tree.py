#!/usr/bin/env python3
"""Copy of the design, model and testbench with an ECO's patches applied."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ("rtl", "model", "tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patches", required=True, help="folder of *.patch files, applied in name order")
    parser.add_argument("--out", required=True, help="folder of the patched tree, relative to the project root")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute():
        sys.exit("eco_tree: give the tree's folder relative to the project root")
    patches = sorted(Path(args.patches).glob("*.patch"))
    if not patches:
        sys.exit(f"eco_tree: no patch in {args.patches}")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for source in SOURCES:
        shutil.copytree(source, out / source)
    shutil.copy(args.design, out / "design.json")

    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-s", "-d", str(out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_tree: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco_tree: applied {patch}")

    # the patched design's files are named from the project root
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())

    def moved(path):
        return str(out / path) if path.split("/")[0] in SOURCES else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"]) if design.get("model") else design.get("model")
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_tree: {out} holds {len(patches)} patches")


if __name__ == "__main__":
    main()
