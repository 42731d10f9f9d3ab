#!/usr/bin/env python3
"""Share of SLVT cells among a level's own logic and clock cells, held to the budget.

Each file is one level's DEF or netlist. Counted are the standard cells that the
level itself holds: fill, tap and decap cells are left out, and so are macros and
hardened partitions (at the top, the partitions' cells are counted at their own
level, in their own file). What was left out is printed with its count.
"""
import argparse
import re
import sys

LIMIT_PCT = 25.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
LEFT_OUT = [
    ("fill", re.compile(r"^FILLER")),
    ("tap", re.compile(r"^TAPCELL")),
    ("decap", re.compile(r"^DECAP")),
]


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


def netlist_masters(path):
    # instances of kit cells, macros and partitions: a module name, an
    # instance name and an open parenthesis
    text = open(path).read()
    return [match.group(1) for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
            if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign")]


def judge(path, limit):
    masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
    own = {}
    left_out = {}
    for master in masters:
        kind = next((name for name, pattern in LEFT_OUT if pattern.match(master)), None)
        match = KIT_CELL.match(master)
        if kind is None and not match:
            kind = "macros and partitions"
        if kind is not None:
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        flavour = match.group(1)
        own[flavour] = own.get(flavour, 0) + 1
    total = sum(own.values())
    out = ", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items())) or "nothing"
    if not total:
        return False, f"FAIL {path}: no logic or clock cells of the kit found (left out: {out})"
    share = 100.0 * own.get("SL", 0) / total
    mix = ", ".join(f"{key} {value}" for key, value in sorted(own.items()))
    verdict = share <= limit
    return verdict, (f"{'PASS' if verdict else 'FAIL'} {path}: SLVT {share:.1f}% of {total} logic and clock "
                     f"cells (limit {limit:g}%; {mix}); left out: {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="bar in %% (default 25)")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            passed, line = judge(path, args.limit)
        except (OSError, ValueError) as error:
            passed, line = False, f"FAIL {error}"
        failed |= not passed
        print(line)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
