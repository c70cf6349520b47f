#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_copy.py : LEF abstract copy with one pin moved
# ---------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

SHAPE = re.compile(r"^(\s*)(RECT|POLYGON)(\s+MASK\s+\d+)?((?:\s+-?[\d.]+)+)(\s*;.*)$")


def moved(line, dx, dy):
    match = SHAPE.match(line)
    if not match:
        return None
    indent, kind, mask, numbers, rest = match.groups()
    values = [Decimal(value) for value in numbers.split()]
    shifted = [value + (dx if index % 2 == 0 else dy) for index, value in enumerate(values)]
    return f"{indent}{kind}{mask or ''} {' '.join(f'{value:f}' for value in shifted)}{rest}"


def main():
    parser = argparse.ArgumentParser(description="Copy of a LEF abstract with every shape of one pin moved.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dx", type=Decimal, default=Decimal(0), help="move in x, um")
    parser.add_argument("--dy", type=Decimal, default=Decimal("2.0"), help="move in y, um (one pin pitch)")
    arguments = parser.parse_args()

    lines = Path(arguments.lef).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", arguments.pin]), None)
    if start is None:
        print(f"FAIL bad_copy: {arguments.lef} has no PIN {arguments.pin}")
        return 2
    count = 0
    for index in range(start + 1, len(lines)):
        if lines[index].split() == ["END", arguments.pin]:
            break
        if lines[index].split()[:1] == ["POLYGON"] and not lines[index].rstrip().endswith(";"):
            print(f"FAIL bad_copy: the POLYGON on line {index + 1} runs over more than one line")
            return 2
        shifted = moved(lines[index], arguments.dx, arguments.dy)
        if shifted is not None:
            lines[index] = shifted
            count += 1
    else:
        print(f"FAIL bad_copy: PIN {arguments.pin} has no END")
        return 2
    if not count:
        print(f"FAIL bad_copy: PIN {arguments.pin} has no shape")
        return 2

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    shapes = "shape" if count == 1 else "shapes"
    print(f"moved {count} {shapes} of pin {arguments.pin} by ({arguments.dx}, {arguments.dy}) um")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
