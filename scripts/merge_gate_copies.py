#!/usr/bin/env python3
# ---------------------------------------------------------------
# merge_gate_copies.py : netlist copy with clock gate copies merged
# ---------------------------------------------------------------

import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
COPY_SUFFIX = re.compile(r"^(.*)_copy\d+$")
THROUGH_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((cell, name, pins, match.start(), match.end()))
    return instances


# Follows a net back through buffers, delay cells and inverters to the
# first other driver, and counts the inversions on the way.
def source_of(net, drivers):
    seen = set()
    inversions = 0
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins = drivers[net]
        if INVERTER_CELL.match(cell):
            inversions += 1
        elif not THROUGH_CELL.match(cell):
            break
        net = pins["A"]
    return net, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances = read_instances(text)

    drivers = {}
    gates = {}
    for cell, name, pins, start, end in instances:
        output = pins.get("X") or pins.get("GCLK") or pins.get("Y") or pins.get("Q")
        if output:
            drivers[output] = (cell, pins)
        if cell == GATE_CELL:
            gates[name.lstrip("\\")] = (pins, start, end)

    # Each copy must take its enables and clock from the same sources as
    # its gate, through buffers alone; its registers then move to the gate.
    renames = {}
    removed = []
    for name, (pins, start, end) in sorted(gates.items()):
        match = COPY_SUFFIX.match(name)
        if not match:
            continue
        original = match.group(1)
        if original not in gates:
            sys.exit(f"merge_gate_copies: {name} has no gate {original}")
        original_pins = gates[original][0]
        for pin in ("GATE", "SCE", "CLK"):
            mine = source_of(pins[pin], drivers)
            theirs = source_of(original_pins[pin], drivers)
            if mine != theirs:
                sys.exit(f"merge_gate_copies: {name} {pin} comes from {mine}, its gate's from {theirs}")
        renames[pins["GCLK"]] = original_pins["GCLK"]
        removed.append((start, end))

    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    if renames:
        pattern = re.compile(r"\.(\w+)\s*\(\s*(" + "|".join(re.escape(net) for net in renames) + r")\s*\)")
        text = pattern.sub(lambda found: f".{found.group(1)}({renames[found.group(2)]} )", text)

    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"merge_gate_copies: {len(removed)} copies merged into their gates, {args.out}")


if __name__ == "__main__":
    main()
