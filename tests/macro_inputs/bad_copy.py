#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_copy.py : broken netlist copies for the macro input check
# ---------------------------------------------------------------

import argparse
import pathlib
import re
import sys

MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
NAND_NET = "macro_check_nand"
NAND_CELL = "macro_check_nand_cell"


def rewire_address(text):
    header = re.compile(rf"^\s*{MACRO}\s+\S+\s*\(", re.M).search(text)
    if not header:
        sys.exit(f"bad_copy.py: no instance of {MACRO}")
    pin = re.compile(r"\.A_ADDR\(\s*\{").search(text, header.end())
    if not pin:
        sys.exit("bad_copy.py: A_ADDR is not connected as a concatenation")
    close = text.index("}", pin.end())
    bits = [bit.strip() for bit in text[pin.end():close].split(",")]
    if len(bits) != 6 or not all(bits):
        sys.exit("bad_copy.py: A_ADDR does not hold six nets")

    # A_ADDR[0] is taken from a NAND of the two lowest address nets.
    cell = (f"  sg13g2_nand2_1 {NAND_CELL} (\n"
            f"    .Y({NAND_NET}),\n"
            f"    .A({bits[-1]} ),\n"
            f"    .B({bits[-2]} )\n"
            f"  );\n")
    bits[-1] = NAND_NET
    text = text[:pin.end()] + " " + " , ".join(bits) + " " + text[close:]
    first_wire = re.compile(r"^\s*wire ", re.M).search(text).start()
    text = text[:first_wire] + f"  wire {NAND_NET};\n" + text[first_wire:]
    end = text.rindex("endmodule")
    return text[:end] + cell + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with one macro input broken.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--truncate", action="store_true", help="keep only the first half of the lines")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    if arguments.truncate:
        lines = text.splitlines(keepends=True)
        text = "".join(lines[:len(lines) // 2])
    else:
        text = rewire_address(text)
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main()
