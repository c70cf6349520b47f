#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_copy.py : DEF copy with one spare cell moved and unfixed
# ---------------------------------------------------------------
"""Write a copy of a DEF in which one spare cell stands one site to the east
and is PLACED instead of FIXED, for the spare report's failing case."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--cell", default="spare_00_nand2_0")
    parser.add_argument("--site", type=int, default=480, help="site width in DEF units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    pattern = re.compile(r"(-\s+%s\s+\S+\s+\+\s+)FIXED(\s+\(\s*)(-?\d+)" % re.escape(args.cell))
    match = pattern.search(text)
    if match is None:
        print(f"bad_copy: {args.cell} is not a fixed component of {args.def_path}")
        return 2
    moved = f"{match.group(1)}PLACED{match.group(2)}{int(match.group(3)) + args.site}"
    open(args.out, "w").write(text[:match.start()] + moved + text[match.end():])
    print(f"bad_copy: {args.cell} moved by {args.site} units and left PLACED in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
