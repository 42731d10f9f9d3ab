#!/usr/bin/env python3
"""Write a level's constraints for one mode.

The project's constraints choose their mode from SIGNOFF_MODE at run time.
The copy written here sets the mode in its first lines instead, so that it
reads the same wherever it is loaded. Exits 1 if the mode selection is not
found exactly once.
"""
import argparse
import re
import sys

MODES = ("func", "shift")

# a line that sources one of the project's own constraint files
SOURCED = re.compile(r"^source (constraints/[\w.]+\.tcl)\n", re.MULTILINE)

SELECTION = re.compile(
    r"^set mode func\n"
    r"if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n"
    r"\s*set mode \$::env\(SIGNOFF_MODE\)\n"
    r"\}\n",
    re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--mode", required=True, choices=MODES)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sdc) as handle:
        text = handle.read()
    found = SELECTION.findall(text)
    if len(found) != 1:
        print(f"error: {args.sdc}: expected one mode selection from SIGNOFF_MODE, found {len(found)}",
              file=sys.stderr)
        return 1

    text = SELECTION.sub(f"# mode {args.mode}, written from {args.sdc}\nset mode {args.mode}\n", text)

    # the project's files that the constraints source are taken in, so that
    # the copy stands alone
    def taken_in(match):
        path = match.group(1)
        with open(path) as sourced:
            return f"# {path}, taken in\n{sourced.read().rstrip()}\n# end of {path}\n"
    text = SOURCED.sub(taken_in, text)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
