#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_copy.py : GDS copy with one cell or wire moved
# ---------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def layer_pair(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text}: give the layer as LAYER/DATATYPE")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS with one cell instance or top-level shape moved.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-cell", metavar="CELL", help="move the instance of CELL nearest the origin")
    parser.add_argument("--shift-layer", metavar="L/D", type=layer_pair, action="append", default=[],
                        help="move the top cell's own shape on L/D nearest the origin")
    parser.add_argument("--dx", type=float, default=0.48, help="move in x, um (one site)")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.base)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL bad_copy: {arguments.base} has no cell {arguments.top}")
        return 2
    shift = db.DTrans(arguments.dx, 0.0)

    # Cell instance
    if arguments.move_cell:
        master = layout.cell(arguments.move_cell)
        if master is None:
            print(f"FAIL bad_copy: no cell {arguments.move_cell}")
            return 2
        instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
        if not instances:
            print(f"FAIL bad_copy: {arguments.top} places no {arguments.move_cell}")
            return 2
        instance = min(instances, key=lambda item: (item.bbox().bottom, item.bbox().left))
        before = instance.dcplx_trans
        instance.transform(shift)
        print(f"moved {arguments.move_cell} from {before} to {instance.dcplx_trans}")

    # Top-level shapes
    for pair in arguments.shift_layer:
        index = layout.find_layer(*pair)
        shapes = [] if index is None else [shape for shape in top.shapes(index).each() if not shape.is_text()]
        if not shapes:
            print(f"FAIL bad_copy: {arguments.top} has no shape of its own on {pair[0]}/{pair[1]}")
            return 2
        shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left))
        before = shape.dbbox()
        shape.transform(shift)
        print(f"moved a shape on {pair[0]}/{pair[1]} from {before} to {shape.dbbox()}")

    layout.write(arguments.out)
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
