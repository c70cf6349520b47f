#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_access.py : chip-level route to the abstract's pins judged
# ---------------------------------------------------------------

import argparse
import os
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
CLOSE_MARGIN = 1.0
CLEARANCE_ROUNDING = 0.0005


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# ===============================================================
# Abstract
# ===============================================================

def read_abstract(path):
    """Signal pins of the one macro, as {name: [(layer, box)]}."""
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, not one")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        use = re.search(r"^\s+USE (\w+) ;", body, re.M)
        if use is None:
            raise Unreadable(f"{path}: pin {name} has no USE")
        if use.group(1) in SUPPLY_USES:
            continue
        shapes, layer = [], None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise Unreadable(f"{path}: pin {name}: unparsed line: {line.strip()}")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    if not pins:
        raise Unreadable(f"{path}: no signal pins")
    return pins


def close_pin(path, pin, out):
    """Copy of the abstract with an obstruction over one pin on its own layer."""
    text = read_text(path)
    pins = read_abstract(path)
    if pin not in pins:
        raise Unreadable(f"{path}: no signal pin {pin}")
    marker = "\n  OBS\n"
    if text.count(marker) != 1:
        raise Unreadable(f"{path}: {text.count(marker)} obstruction sections, not one")
    lines = []
    for layer, (x1, y1, x2, y2) in pins[pin]:
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT {x1 - CLOSE_MARGIN:.3f} {y1 - CLOSE_MARGIN:.3f} "
                     f"{x2 + CLOSE_MARGIN:.3f} {y2 + CLOSE_MARGIN:.3f} ;")
    with open(out, "w") as handle:
        handle.write(text.replace(marker, marker + "\n".join(lines) + "\n"))
    return pins[pin]


# ===============================================================
# Route reports
# ===============================================================

def read_drc(path):
    """Violations of the router's report, as [(type, layer, nets)]."""
    violations = []
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"^violation type: (.+)$", line)
        if match:
            if current is not None:
                raise Unreadable(f"{path}:{number}: violation without a place")
            current = [match.group(1).strip(), None, []]
            continue
        if current is None or not line[0].isspace():
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
        words = line.split()
        if words[:1] == ["srcs:"]:
            current[2] = [word[4:] for word in words[1:] if word.startswith("net:")]
        elif re.search(r"\bbbox = .* on Layer (\S+)", line):
            current[1] = re.search(r"on Layer (\S+)", line).group(1)
            violations.append(tuple(current))
            current = None
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if current is not None:
        raise Unreadable(f"{path}: the last violation has no place")
    return violations


def read_pins(path):
    """The session's pin listing: abstract, open net count and one record a pin."""
    header, pins = {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("abstract", "open_nets") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "router_error" and len(words) >= 2:
            header[words[0]] = " ".join(words[1:])
        elif words[0] == "pin" and len(words) == 3 and words[2] == "none":
            pins[words[1]] = None
        elif words[0] == "pin" and len(words) == 16 and words[6::2] == ["net", "shapes", "reached", "clearance", "spacing"]:
            try:
                pins[words[1]] = {"layer": words[3], "at": (float(words[4]), float(words[5])), "net": words[7],
                                  "shapes": int(words[9]), "reached": int(words[11]),
                                  "clearance": float(words[13]), "spacing": float(words[15])}
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("open_nets", "router_error"):
        if key not in header:
            raise Unreadable(f"{path}: no {key} line")
    if not re.fullmatch(r"\d+", header["open_nets"]):
        raise Unreadable(f"{path}: open nets {header['open_nets']}, the wiring check did not run")
    error = None if header["router_error"] == "none" else header["router_error"]
    return int(header["open_nets"]), error, pins


# ===============================================================
# Judge
# ===============================================================

def judge(args):
    failures = []
    try:
        expected = read_abstract(args.lef)
        open_nets, router_error, pins = read_pins(args.pins)
        if router_error:
            failures.append(f"the router stopped: {router_error}")
        violations = read_drc(args.drc) if not router_error or os.path.exists(args.drc) else []
    except Unreadable as error:
        print(f"FAIL pin_access: {error}")
        return 1

    net_pins = {record["net"]: name for name, record in pins.items() if record}
    blamed = {}
    for kind, layer, nets in violations:
        for net in nets or ["(no net)"]:
            blamed.setdefault(net_pins.get(net, net), []).append(f"{kind} on {layer}")

    reached = crowded = 0
    for name in sorted(expected):
        record = pins.get(name)
        if name not in pins:
            failures.append(f"pin {name}: not in the route's listing")
        elif record is None:
            failures.append(f"pin {name}: no net")
        elif record["shapes"] == 0:
            failures.append(f"pin {name}: net {record['net']} is not routed")
        elif record["reached"] == 0:
            failures.append(f"pin {name}: net {record['net']} has {record['shapes']} shapes, none on the pin "
                            f"({record['layer']} at {record['at'][0]:.3f} {record['at'][1]:.3f})")
        elif name in blamed:
            failures.append(f"pin {name}: routed with {len(blamed[name])} router violations, "
                            f"first {blamed[name][0]}")
        else:
            reached += 1
        if record and record["clearance"] < record["spacing"] - CLEARANCE_ROUNDING:
            crowded += 1
            failures.append(f"pin {name}: obstruction on {record['layer']} {record['clearance']:.3f} um from the pin, "
                            f"under the layer's spacing of {record['spacing']:.3f} um")
    for name in sorted(set(pins) - set(expected)):
        failures.append(f"pin {name}: listed by the route but not a signal pin of the abstract")
    for name in sorted(set(blamed) - set(expected)):
        failures.append(f"{name}: {len(blamed[name])} router violations, first {blamed[name][0]}")
    if open_nets:
        failures.append(f"the wiring check finds {open_nets} open nets")

    for failure in failures:
        print(f"FAIL pin_access: {failure}")
    print(f"pin_access: {reached} of {len(expected)} signal pins reached without a violation, {len(violations)} router violations, "
          f"{open_nets} open nets, {crowded} pins closer than the spacing to an obstruction, {args.lef}")
    return 1 if failures else 0


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("judge", help="route reports against the abstract's signal pins")
    check.add_argument("--lef", required=True, help="the abstract that was routed to")
    check.add_argument("--pins", required=True, help="pins.txt of pin_access.tcl")
    check.add_argument("--drc", required=True, help="the detailed router's violation report")
    close = commands.add_parser("close", help="copy of an abstract with one pin obstructed")
    close.add_argument("--lef", required=True)
    close.add_argument("--pin", required=True)
    close.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "judge":
        return judge(args)
    try:
        shapes = close_pin(args.lef, args.pin, args.out)
    except Unreadable as error:
        print(f"FAIL pin_access: {error}")
        return 1
    print(f"pin_access: {args.out} obstructs pin {args.pin} on {', '.join(layer for layer, _ in shapes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
