#!/usr/bin/env python3
# ---------------------------------------------------------------
# model_check.py : timing models against the routed block
# ---------------------------------------------------------------

import argparse
import bisect
import hashlib
import pathlib
import re
import sys

PORT_FIGURES = ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "through_max", "through_min")
INSERTION_FIGURES = ("insertion_min", "insertion_max")

# Figures whose misses a pending row can list, by its key
KEYS = {"insertion_min": "model_insertion", "insertion_max": "model_insertion"}

# The timer's insertion at a model clock pin and the one taken from the
# model's own tables must agree to rounding.
AGREEMENT_PS = 0.5


# ===============================================================
# Arc tables
# ===============================================================

def read_table(path):
    """Header, ports, clocks, {key: (value, detail)}, clock pins and other latencies of one arcs.txt."""
    header, ports, clocks, figures, clock_pins, latencies = {}, {}, {}, {}, {}, {}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            kind = words[0]
            if ended:
                raise ValueError
            if kind in ("form", "mode", "corner", "liberty") and len(words) == 2:
                header[kind] = words[1]
            elif kind == "clock" and len(words) == 4:
                clocks[words[1]] = (float(words[2]), words[3])
            elif kind == "port" and len(words) == 3 and words[1] in ("input", "output"):
                ports[words[2]] = words[1]
            elif kind in ("setup", "hold") and len(words) == 7 and words[3] in ("rise", "fall"):
                figures[(kind, words[1], words[2], words[3])] = (float(words[4]), f"{words[5]} at {words[6]}")
            elif kind in PORT_FIGURES and len(words) == 6 and words[3] in ("rise", "fall"):
                figures[(kind, words[1], words[2], words[3])] = (float(words[4]), f"from {words[5]}")
            elif kind in INSERTION_FIGURES and len(words) == 5 and words[2] == "rise":
                figures[(kind, words[1], words[1], words[2])] = (float(words[3]), f"at {words[4]}")
            elif kind in ("latency_min", "latency_max") and len(words) == 6 and words[2] in ("rise", "fall") \
                    and words[3] in ("rise", "fall"):
                latencies[(kind, words[1], words[2], words[3])] = (float(words[4]), words[5])
            elif kind == "clock_pin" and len(words) == 7:
                clock_pins[words[1]] = tuple(float(word) for word in words[3:7])
            elif kind == "end" and len(words) >= 2:
                int(words[1])
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}") from None
    for key in ("form", "mode", "corner"):
        if key not in header:
            raise ValueError(f"{path}: no {key} line")
    if not ended:
        raise ValueError(f"{path}: no end line, the session stopped early")
    return header, ports, clocks, figures, clock_pins, latencies


# ===============================================================
# Liberty model
# ===============================================================

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+', re.S)


def parse_liberty(text):
    """Nested groups as (name, arguments, attributes, children), and the file's comments."""
    comments = []
    root = ("root", [], {}, [])
    stack = [root]
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token.startswith("/*"):
            comments.append(token[2:-2].strip())
            position += 1
            continue
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            value = []
            while end < len(tokens) and tokens[end] not in (";", "}") and not tokens[end].startswith("/*"):
                value.append(tokens[end])
                end += 1
            stack[-1][2][name] = " ".join(value).strip('"')
            position = end
        elif following == "(":
            end = position + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1][2].setdefault(name, arguments)
            position = end
        else:
            raise ValueError(f"unexpected token {token!r}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root, comments


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace("\\", "").split(",") if value.strip()]


def walk(group, name):
    for child in group[3]:
        if child[0] == name:
            yield child
        yield from walk(child, name)


def read_model(path):
    """Clock tree tables {(pin, min or max): [(index, values)]}, and the comments."""
    root, comments = parse_liberty(pathlib.Path(path).read_text())
    templates = {}
    for template in walk(root, "lu_table_template"):
        templates[template[1][0]] = numbers(template[2].get("index_1", []))
    trees = {}
    for pin in walk(root, "pin"):
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if timing[2].get("timing_sense", "positive_unate") != "positive_unate":
                continue
            for table in timing[3]:
                if table[0] != "cell_rise":
                    continue
                values = numbers(table[2].get("values", []))
                index = numbers(table[2]["index_1"]) if "index_1" in table[2] else templates.get(table[1][0] if table[1] else "", [])
                if table[1] and table[1][0] == "scalar":
                    index = [0.0]
                if len(values) != max(len(index), 1):
                    raise ValueError(f"{path}: cell_rise of {kind} at {pin[1][0]} is not a table of one index")
                trees.setdefault((pin[1][0], kind[:3]), []).append((index or [0.0], values))
    return trees, comments


def interpolate(index, values, point):
    """Linear in the table, and beyond its ends as the timer extrapolates."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def model_insertion(trees, clocks, clock_pins, timer, failures, case):
    """Insertion of each model clock pin: the timer's, or else from the model's tables at the pin's slew."""
    figures = {key: value for key, value in timer.items() if key[0] in INSERTION_FIGURES}
    for clock, (arrival_min, arrival_max, slew_min, slew_max) in sorted(clock_pins.items()):
        port = clocks[clock][1]
        for side, arrival, slew in (("min", arrival_min, slew_min), ("max", arrival_max, slew_max)):
            tables = trees.get((port, side), [])
            if not tables:
                continue
            delays = [interpolate(index, values, slew) for index, values in tables]
            value = arrival + (min(delays) if side == "min" else max(delays))
            key = (f"insertion_{side}", clock, clock, "rise")
            if key not in timer:
                figures[key] = (value, f"at u_block/{port}, from its {side}_clock_tree_path table")
            elif abs(value - timer[key][0]) * 1000.0 > AGREEMENT_PS:
                failures.append((KEYS[key[0]], f"{case}: {label(key)} is {timer[key][0]:.4f} ns by the timer but "
                                               f"{value:.4f} ns from the model's positive unate table"))
    return figures


# A comment line excuses a missing arc only where it names the port and
# says that the format cannot carry its constraint.
UNCARRIED = re.compile(r"cannot (carry|hold|express)|not carried|cannot be (carried|held|expressed)", re.I)


def carried_note(comments, name):
    """The line of the model's comments that names a port as not carried, if any."""
    base = name.split("[")[0]
    pattern = re.compile(r"(?<![\w\[])(" + re.escape(name) + "|" + re.escape(base) + r"\[(\*|\d+:\d+)\])(?![\w\[])")
    for comment in comments:
        for line in comment.splitlines():
            if pattern.search(line) and UNCARRIED.search(line):
                return " ".join(line.split())
    return None


def inverted_note(key, model_value, latencies, tolerance):
    """Where a missed insertion is the routed figure of the sinks that the port's rise reaches as a fall."""
    if key[0] not in INSERTION_FIGURES:
        return ""
    other = latencies.get((f"latency_{key[0][-3:]}", key[1], "rise", "fall"))
    if other is None or abs(model_value - other[0]) * 1000.0 > tolerance:
        return ""
    return f", and matches the routed rise to fall figure ({other[0]:.4f} ns at {other[1]}), which this check leaves out"


# ===============================================================
# Comparison
# ===============================================================

def label(key):
    figure, name, clock, edge = key
    if figure in INSERTION_FIGURES:
        return f"{figure} {name} {edge}"
    return f"{figure} {name} {clock} {edge}"


def compare_case(case, routed_path, model_path, tolerance):
    rows, failures, uncarried = [], [], []
    try:
        routed_header, routed_ports, routed_clocks, routed, _, routed_latencies = read_table(routed_path)
        model_header, model_ports, model_clocks, model_timer, clock_pins, _ = read_table(model_path)
        if "liberty" not in model_header:
            raise ValueError(f"{model_path}: no liberty line")
        liberty = pathlib.Path(model_header["liberty"])
        liberty = liberty if liberty.is_absolute() else model_path.parent / liberty
        trees, comments = read_model(liberty)
    except (OSError, ValueError) as error:
        return rows, [(None, f"{case}: {error}")], uncarried, None
    digest = hashlib.sha256(liberty.read_bytes()).hexdigest()
    rows.append((case, ("model", liberty.name, "-", "-"), None, None, None, "read", f"sha256 {digest}"))

    if (routed_header["mode"], routed_header["corner"]) != (model_header["mode"], model_header["corner"]):
        failures.append((None, f"{case}: the routed table is {routed_header['mode']}/{routed_header['corner']}, "
                               f"the model's {model_header['mode']}/{model_header['corner']}"))
    if routed_ports != model_ports:
        for port in sorted(set(routed_ports) ^ set(model_ports)):
            side = "routed block" if port in routed_ports else "model"
            failures.append((None, f"{case}: port {port} is only in the {side}"))
    if routed_clocks != model_clocks:
        failures.append((None, f"{case}: clocks differ, routed {routed_clocks}, model {model_clocks}"))

    model = dict(model_timer)
    model.update(model_insertion(trees, model_clocks, clock_pins, model_timer, failures, case))

    # Ports that neither form times, such as inputs held by case analysis
    timed = {key[1] for key in set(routed) | set(model) if key[0] in PORT_FIGURES}
    timed |= {routed_clocks[key[1]][1] for key in routed if key[0] in INSERTION_FIGURES and key[1] in routed_clocks}
    idle = sorted(set(routed_ports) - timed)
    rows += [(case, ("no_arc", port, "-", "-"), None, None, None, "untimed", f"{routed_ports[port]} port, "
              "timed by neither form") for port in idle]

    largest = None
    for key in sorted(set(routed) | set(model)):
        name = key[1]
        if key not in model:
            note = carried_note(comments, name)
            value, detail = routed[key]
            if note is not None:
                uncarried.append(f"{case}: {label(key)} {value:.4f} ns routed is not carried by the model, "
                                 f"which says: {note}")
                rows.append((case, key, value, None, None, "not carried", detail))
            else:
                failures.append((KEYS.get(key[0]), f"{case}: {label(key)} is timed in the routed block "
                                                   f"({value:.4f} ns, {detail}) but the model has no arc for it"))
                rows.append((case, key, value, None, None, "routed only", detail))
            continue
        if key not in routed:
            value, detail = model[key]
            failures.append((KEYS.get(key[0]), f"{case}: {label(key)} is in the model ({value:.4f} ns) "
                                               f"but the routed block times no such path"))
            rows.append((case, key, None, value, None, "model only", detail))
            continue
        routed_value, detail = routed[key]
        model_value, _ = model[key]
        difference = (model_value - routed_value) * 1000.0
        status = "ok"
        if abs(difference) > tolerance:
            status = "FAIL"
            message = (f"{case}: {label(key)} is {model_value:.4f} ns in the model against "
                       f"{routed_value:.4f} ns routed ({difference:+.1f} ps)")
            message += inverted_note(key, model_value, routed_latencies, tolerance)
            failures.append((KEYS.get(key[0]), message))
        if largest is None or abs(difference) > abs(largest[0]):
            largest = (difference, key)
        rows.append((case, key, routed_value, model_value, difference, status, detail))
    return rows, failures, uncarried, largest


def magnitude(message):
    """Size of the difference that a failure gives, with the failures that give none first."""
    found = re.search(r"\(([-+]\d+\.\d) ps\)", message)
    return abs(float(found.group(1))) if found else float("inf")


def compare(folder, tolerance):
    """Rows of every arc, and (case, compared, largest difference, failures, not carried) of each case."""
    rows, cases = [], []
    folders = sorted({path.parent.parent for form in ("routed", "model") for path in folder.glob(f"*/*/{form}/arcs.txt")})
    for case_dir in folders:
        case = f"{case_dir.parent.name}/{case_dir.name}"
        case_rows, failures, uncarried, largest = compare_case(
            case, case_dir / "routed" / "arcs.txt", case_dir / "model" / "arcs.txt", tolerance)
        rows += case_rows
        compared = sum(1 for row in case_rows if row[4] is not None)
        untimed = [row[1][1] for row in case_rows if row[5] == "untimed"]
        failures.sort(key=lambda failure: -magnitude(failure[1]))
        cases.append((case, compared, largest, failures, uncarried, untimed))
    return rows, cases


def pending_keys(path):
    keys = set()
    if path:
        for line in open(path):
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def table_lines(rows):
    lines = [f"{'mode/corner':<16} {'figure':<20} {'port or clock':<20} {'clock':<9} {'edge':<5} {'routed':>9} "
             f"{'model':>9} {'diff ps':>8}  {'status':<12} routed path"]
    for case, key, routed_value, model_value, difference, status, detail in rows:
        routed_text = f"{routed_value:9.4f}" if routed_value is not None else f"{'-':>9}"
        model_text = f"{model_value:9.4f}" if model_value is not None else f"{'-':>9}"
        difference_text = f"{difference:+8.1f}" if difference is not None else f"{'-':>8}"
        lines.append(f"{case:<16} {key[0]:<20} {key[1]:<20} {key[2]:<9} {key[3]:<5} {routed_text} {model_text} "
                     f"{difference_text}  {status:<12} {detail}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--out", type=pathlib.Path, help="table of every arc, with every failure")
    parser.add_argument("--pending", type=pathlib.Path, help="pending list whose keyed rows are reported as open")
    parser.add_argument("--sessions-failed", type=int, default=0, help="timing sessions that stopped with an error")
    parser.add_argument("--shown", type=int, default=20, help="failures printed for each mode and corner")
    parser.add_argument("--expect", nargs="*", default=[], help="MODE/CORNER cases that must be there")
    args = parser.parse_args()

    rows, cases = compare(args.folder, args.tolerance_ps)
    listed = pending_keys(args.pending)
    summaries, shown, every, opened, uncarried = [], [], [], [], []
    for case, compared, largest, failures, not_carried, untimed in cases:
        failed = [message for key, message in failures if key is None or key not in listed]
        opened += [message for key, message in failures if key is not None and key in listed]
        uncarried += not_carried
        summary = f"{case}: {compared:,} arcs compared"
        if largest is not None:
            summary += f", largest difference {largest[0]:+.1f} ps at {label(largest[1])}"
        summary += f", {len(failed)} failed"
        if len(failures) > len(failed):
            summary += f", {len(failures) - len(failed)} open"
        if not_carried:
            summary += f", {len(not_carried)} not carried by the model"
        if untimed:
            summary += f", {len(untimed)} ports untimed in both forms"
        summaries.append(summary)
        every += failed
        shown += failed[:args.shown]
        if len(failed) > args.shown:
            shown.append(f"{case}: {len(failed) - args.shown} more failures" + (f" in {args.out}" if args.out else ""))

    general = []
    if not cases:
        general.append(f"{args.folder}: no MODE/CORNER/routed/arcs.txt or MODE/CORNER/model/arcs.txt")
    found = {case[0] for case in cases}
    general += [f"{case}: no table of either form" for case in args.expect if case not in found]
    if args.sessions_failed:
        general.append(f"{args.sessions_failed} timing sessions stopped with an error")
    failing_keys = {key for case in cases for key, _ in case[3] if key is not None}
    for key in sorted(listed & set(KEYS.values())):
        if key not in failing_keys:
            general.append(f"pending row {key} is listed but nothing under it fails")
    every += general
    shown += general

    compared = sum(case[1] for case in cases)
    verdict = "fail" if every else ("open" if opened else "pass")
    verdict_line = (f"model_check: {verdict}, {compared:,} arcs compared, {len(every)} failed, {len(opened)} open and listed, "
                    f"{len(uncarried)} not carried by the model (tolerance {args.tolerance_ps:.0f} ps)")
    head = summaries + [f"NOT CARRIED {message}" for message in uncarried]
    print("\n".join(head + [f"OPEN {message}" for message in opened] + [f"FAIL {message}" for message in shown]
                    + [verdict_line]))
    if args.out:
        lines = table_lines(rows) + [""] + head + [f"OPEN {message}" for message in opened]
        lines += [f"FAIL {message}" for message in every] + [verdict_line]
        args.out.write_text("\n".join(lines) + "\n")
    return 1 if every else 0


if __name__ == "__main__":
    sys.exit(main())
