#!/usr/bin/env python3
# ---------------------------------------------------------------
# route_check.py : routed layout reports against the landing rules
# ---------------------------------------------------------------

import argparse
import pathlib
import re
import sys
from collections import Counter

SLACK_COLUMNS = ["group", "setup_wns", "setup_tns", "failing", "hold_wns", "hold_tns", "failing"]
CONNECTIVITY_COUNTS = ["signal_nets", "unrouted_nets", "open_nets", "supply_pins", "stray_supply_pins"]
PENDING_PREFIX = "route_check_"
PENDING_KEY = re.compile(r"^route_check_(setup|hold)_(\S+)$")
PENDING_FIGURE = re.compile(r"(-?\d+(?:\.\d+)?) ns\b")
SLACK_ROUNDING = 0.0005


class Unreadable(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    return path.read_text()


# ===============================================================
# Report readers
# ===============================================================

def read_drc(path):
    """Returns a Counter of (type, layer) over the router's violations."""
    violations = Counter()
    kind = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"^violation type: (.+)$", line)
        if match:
            if kind is not None:
                raise Unreadable(f"{path}:{number}: violation without a place")
            kind = match.group(1).strip()
            continue
        if kind is None or not line[0].isspace():
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
        match = re.search(r"\bbbox = .* on Layer (\S+)", line)
        if match:
            violations[(kind, match.group(1))] += 1
            kind = None
    if kind is not None:
        raise Unreadable(f"{path}: the last violation has no place")
    return violations


def read_antenna(path):
    """A clean antenna report is empty; returns its lines otherwise."""
    return [line for line in read_text(path).splitlines() if line.strip()]


def read_slack(path):
    """Returns {group: (setup_wns, hold_wns)}, None where a group has no paths."""
    lines = [line for line in read_text(path).splitlines() if line.strip()]
    if not lines or lines[0].split() != SLACK_COLUMNS:
        raise Unreadable(f"{path}: no slack table header")
    groups = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) == 3 and words[1:] == ["no", "paths"]:
            groups[words[0]] = (None, None)
            continue
        if len(words) != len(SLACK_COLUMNS):
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
        try:
            groups[words[0]] = (float(words[1]), float(words[4]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if not groups:
        raise Unreadable(f"{path}: no path group")
    return groups


def read_connectivity(path):
    counts, grids, unrouted, stray, faults = {}, {}, [], [], []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key in CONNECTIVITY_COUNTS and len(values) == 1:
            if values[0] == "unchecked":
                counts[key] = None
            elif values[0].isdigit():
                counts[key] = int(values[0])
            else:
                raise Unreadable(f"{path}:{number}: unparsed count: {line.strip()}")
        elif key == "grid" and len(values) == 2 and values[1] in ("connected", "disconnected"):
            grids[values[0]] = values[1]
        elif key == "unrouted" and len(values) == 1:
            unrouted.append(values[0])
        elif key == "stray" and len(values) == 1:
            stray.append(values[0])
        elif key == "fault" and len(values) == 5:
            try:
                faults.append((values[0], values[1], values[2], float(values[3]), float(values[4])))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed fault: {line.strip()}")
        elif key == "layout" and len(values) == 1:
            pass
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    missing = [key for key in CONNECTIVITY_COUNTS if key not in counts]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if not grids:
        raise Unreadable(f"{path}: no supply net")
    return counts, grids, unrouted, stray, faults


def read_joins(path):
    """Returns the intended joins of two pins of one cell as (net, layer, box, pins)."""
    joins = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "join" or len(words) < 9:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
        try:
            box = tuple(float(value) for value in words[3:7])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed box: {line.strip()}")
        joins.append((words[1], words[2], box, " ".join(words[7:])))
    return joins


def read_pending(path):
    """Returns {(kind, group): figure} from the rows keyed route_check_setup_GROUP or route_check_hold_GROUP."""
    listed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith(PENDING_PREFIX):
            continue
        key = PENDING_KEY.match(words[0])
        figure = PENDING_FIGURE.search(words[1]) if key and len(words) > 1 else None
        if not figure:
            raise Unreadable(f"{path}:{number}: a route_check_setup_GROUP or route_check_hold_GROUP row "
                             f"with its slack in ns was expected: {line.strip()}")
        listed[(key.group(1), key.group(2))] = float(figure.group(1))
    return listed


# ===============================================================
# Checks
# ===============================================================

def check_drc(path):
    violations = read_drc(path)
    total = sum(violations.values())
    if not total:
        return [], "0 router violations", []
    kinds = ", ".join(f"{count} {kind} on {layer}" for (kind, layer), count in violations.most_common())
    return [f"{total} router violations: {kinds}"], None, []


def check_antenna(path):
    lines = read_antenna(path)
    if not lines:
        return [], "0 antenna violations", []
    return [f"the antenna report is not empty ({len(lines)} lines, first: {lines[0].strip()})"], None, []


def check_connectivity(path, joins_path=None):
    counts, grids, unrouted, stray, faults = read_connectivity(path)
    joins = read_joins(joins_path) if joins_path else []
    failures, notes = [], []

    # A metal-only ECO may join two pins of one cell on their own layer. The
    # wiring check counts such a wire as a tie, which is accepted only where
    # the ECO routed that join.
    accepted = 0
    for kind, net, layer, x, y in faults:
        match = [join for join in joins if kind == "Tie" and join[0] == net and join[1] == layer
                 and join[2][0] - 0.01 <= x <= join[2][2] + 0.01 and join[2][1] - 0.01 <= y <= join[2][3] + 0.01]
        if match:
            notes.append(f"tie on {net} {layer} at ({x}, {y}) is the ECO's join of {match[0][3]}")
            accepted += 1
        else:
            failures.append(f"wiring fault {kind} on {net} {layer} at ({x}, {y})")
    open_nets = None if counts["open_nets"] is None else counts["open_nets"] - accepted
    if counts["signal_nets"] == 0:
        failures.append("the layout has no signal net")
    if counts["unrouted_nets"]:
        failures.append(f"{counts['unrouted_nets']} unrouted nets, such as {', '.join(unrouted[:3])}")
    if open_nets is None:
        failures.append("partly routed nets were not checked")
    elif open_nets:
        failures.append(f"{open_nets} open or partly routed nets")
    if counts["stray_supply_pins"]:
        failures.append(f"{counts['stray_supply_pins']} supply pins on no net of their kind, such as "
                        f"{', '.join(stray[:3])}")
    for name, state in sorted(grids.items()):
        if state != "connected":
            failures.append(f"supply net {name} is not in one piece")
    summary = (f"{counts['signal_nets']} signal nets routed, {counts['supply_pins']} supply pins on their nets, "
               f"grid {', '.join(sorted(grids))} connected")
    return failures, (None if failures else summary), notes


def check_slack(path, pending_path):
    groups = read_slack(path)
    listed = read_pending(pending_path)
    failures, notes = [], []
    for group, values in sorted(groups.items()):
        for kind, slack in zip(("setup", "hold"), values):
            figure = listed.get((kind, group))
            if slack is None or slack >= 0:
                if figure is not None:
                    notes.append(f"route_check_{kind}_{group} is listed at {figure:.3f} ns, but {kind} now meets "
                                 f"({slack if slack is not None else 'no paths'})")
                continue
            if figure is None:
                failures.append(f"{kind} slack {slack:.3f} ns on {group}, not listed in {pending_path}")
            elif slack < figure - SLACK_ROUNDING:
                failures.append(f"{kind} slack {slack:.3f} ns on {group}, worse than the {figure:.3f} ns "
                                f"listed under route_check_{kind}_{group}")
            else:
                notes.append(f"{kind} slack {slack:.3f} ns on {group} is listed under route_check_{kind}_{group}")
    worst_setup = min((values[0] for values in groups.values() if values[0] is not None), default=None)
    worst_hold = min((values[1] for values in groups.values() if values[1] is not None), default=None)
    if worst_setup is None and worst_hold is None:
        failures.append(f"{path} has no timed path group")
    summary = f"worst setup {worst_setup} ns, worst hold {worst_hold} ns over {len(groups)} path groups"
    return failures, (None if failures else summary), notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", type=pathlib.Path, required=True)
    parser.add_argument("--antenna", type=pathlib.Path, required=True)
    parser.add_argument("--slack", type=pathlib.Path, required=True)
    parser.add_argument("--connectivity", type=pathlib.Path, required=True)
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("--joins", type=pathlib.Path)
    args = parser.parse_args()

    checks = [
        ("router DRC",   lambda: check_drc(args.drc)),
        ("antennas",     lambda: check_antenna(args.antenna)),
        ("connectivity", lambda: check_connectivity(args.connectivity, args.joins)),
        ("slack",        lambda: check_slack(args.slack, args.pending)),
    ]

    failed = 0
    for name, check in checks:
        try:
            result = check()
        except Unreadable as error:
            result = ([f"cannot be checked: {error}"], None, [])
        failures, summary, notes = result
        for note in notes:
            print(f"NOTE  {name:<13} {note}")
        if failures:
            failed += 1
            for failure in failures:
                print(f"FAIL  {name:<13} {failure}")
        else:
            print(f"PASS  {name:<13} {summary}")

    print(f"route_check: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
