#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_report.py : spare cell clusters of a placed or routed DEF
# ---------------------------------------------------------------
"""Report the spare cell clusters of a DEF and hold them to the plan.

Fails (exit 1) when a tie net drives more than the tie limit, a spare cell is
not fixed, a spare cell moved from the reference DEF, a row position lies
farther than the reach from every cluster, a cluster lacks a cell of the mix,
or, with --routed, a spare input has no Via1 of its own on its tie net.
Exit 2 when the DEF or a LEF cannot be read."""

import argparse
import re
import sys

import numpy as np

SPARE = re.compile(r"^spare_(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(\d\d)_(lo|hi)_(\d+)$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                boxes = []
                for port in re.finditer(r"LAYER Metal1 ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                    for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", port.group(1)):
                        boxes.append(tuple(float(v) for v in rect.groups()))
                pins[pin.group(1)] = boxes
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2))) if size else None, pins
    return macros


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), match.group(3), int(match.group(4)) / units,
                                int(match.group(5)) / units, match.group(6))
        elif entry.strip():
            unplaced = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if unplaced:
                components[unplaced.group(1).replace("\\", "")] = (unplaced.group(2), "UNPLACED", 0, 0, "N")
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = map(int, match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if not TIE_NET.match(name):
            continue
        pins = [(c.replace("\\", ""), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        vias = []
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=NEW|$)", entry, re.S):
            points = []
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)", wire.group(2)):
                if token.group(1):
                    x = points[-1][0] if token.group(1) == "*" else int(token.group(1)) / units
                    y = points[-1][1] if token.group(2) == "*" else int(token.group(2)) / units
                    points.append((x, y))
                elif token.group(3).startswith("Via1") and points:
                    vias.append(points[-1])
        nets[name] = (pins, vias)
    return components, rows, nets


def pin_boxes(component, lef_pins, size, pin):
    _, _, x0, y0, orient = component
    width, height = size
    boxes = []
    for llx, lly, urx, ury in lef_pins.get(pin, []):
        if orient in ("N", "R0"):
            box = (llx, lly, urx, ury)
        elif orient in ("FS", "MX"):
            box = (llx, height - ury, urx, height - lly)
        elif orient in ("S", "R180"):
            box = (width - urx, height - ury, width - llx, height - lly)
        else:
            box = (width - urx, lly, width - llx, ury)
        boxes.append((x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3]))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reference", help="an earlier DEF of the same layout")
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--reach", type=float, default=200.0)
    parser.add_argument("--tie-loads", type=int, default=8)
    parser.add_argument("--mix", default="nand2:1,nor2:1,and2:1,inv:1,buf:1,aoi21:1,oai21:1,mux2:1,xor2:1,"
                                         "dff:1,icg:1,diode:2")
    parser.add_argument("--step", type=float, default=5.0)
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        components, rows, nets = read_def(args.def_path)
        reference = read_def(args.reference)[0] if args.reference else None
    except (OSError, AttributeError) as error:
        print(f"spare_report: FAIL: cannot read the inputs: {error}")
        return 2

    failures = []
    clusters = {}
    area = 0.0
    placed_area = 0.0
    placed = 0
    for name, component in components.items():
        master = component[0]
        if master not in macros or macros[master][0] is None:
            print(f"spare_report: FAIL: no LEF size for {master}")
            return 2
        width, height = macros[master][0]
        if FILL.match(master):
            continue
        placed += 1
        placed_area += width * height
        match = SPARE.match(name)
        if match is None:
            continue
        clusters.setdefault(match.group(1), []).append(name)
        area += width * height
        if component[1] != "FIXED":
            failures.append(f"{name} is {component[1]}, not fixed")
        if reference is not None:
            before = reference.get(name)
            if before is None or before[2:] != component[2:]:
                failures.append(f"{name} moved from the reference DEF: {before and before[2:]} -> {component[2:]}")
    if not clusters:
        print("spare_report: FAIL: no spare cell in the DEF")
        return 1

    # Mix of each cluster
    mix = {item.split(":")[0]: int(item.split(":")[1]) for item in args.mix.split(",")}
    for cluster, names in sorted(clusters.items()):
        counts = {}
        for name in names:
            function = SPARE.match(name).group(2)
            counts[function] = counts.get(function, 0) + 1
        for function, count in mix.items():
            if counts.get(function, 0) < count:
                failures.append(f"cluster {cluster} holds {counts.get(function, 0)} {function}, the mix {count}")

    # Distance from every row position to the nearest cluster cell
    cells = np.array([components[n][2:4] for names in clusters.values() for n in names])
    farthest = 0.0
    farthest_at = None
    for x0, y, x1 in rows:
        xs = np.append(np.arange(x0, x1, args.step), x1)
        distance = (np.abs(xs[:, None] - cells[None, :, 0]) + np.abs(y - cells[None, :, 1])).min(axis=1)
        index = int(distance.argmax())
        if distance[index] > farthest:
            farthest = float(distance[index])
            farthest_at = (float(xs[index]), y)
    if farthest > args.reach:
        failures.append(f"row position {farthest_at} lies {farthest:.1f} um from the nearest cluster, over {args.reach}")

    # Ties and their vias
    loads = []
    spare_inputs = 0
    own_via = 0
    for net, (pins, vias) in sorted(nets.items()):
        inputs = [(c, p) for c, p in pins
                  if SPARE.match(c) and SPARE.match(c).group(2) not in ("tielo", "tiehi")]
        loads.append(len(inputs))
        if len(inputs) > args.tie_loads:
            failures.append(f"tie net {net} drives {len(inputs)} spare inputs, over {args.tie_loads}")
        for cell, pin in inputs:
            spare_inputs += 1
            if not args.routed:
                continue
            master = components[cell][0]
            boxes = pin_boxes(components[cell], macros[master][1], macros[master][0], pin)
            hits = [v for v in vias if any(b[0] <= v[0] <= b[2] and b[1] <= v[1] <= b[3] for b in boxes)]
            if len(hits) == 1:
                own_via += 1
            else:
                failures.append(f"{cell}/{pin} on {net} has {len(hits)} Via1 on its pin")

    cell_count = sum(len(names) for names in clusters.values())
    print(f"spare_report: {len(clusters)} clusters, {cell_count} cells, {area:.1f} um2, "
          f"{cell_count / placed:.2%} of {placed} placed cells and {area / placed_area:.2%} of their area (fill excluded)")
    print(f"spare_report: farthest row position {farthest:.1f} um from a cluster (width plus height, "
          f"rows sampled every {args.step} um), reach {args.reach} um")
    print(f"spare_report: {len(loads)} tie nets, {spare_inputs} spare inputs, at most {max(loads) if loads else 0} "
          f"on one tie, limit {args.tie_loads}")
    if args.routed:
        print(f"spare_report: {own_via} of {spare_inputs} spare inputs reach their tie net by a Via1 of their own")
    for failure in failures[:20]:
        print(f"spare_report: FAIL: {failure}")
    if failures:
        print(f"spare_report: FAIL, {len(failures)} findings")
        return 1
    print("spare_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
