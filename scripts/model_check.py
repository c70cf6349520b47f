#!/usr/bin/env python3
# ---------------------------------------------------------------
# model_check.py : timing models against the routed block
# ---------------------------------------------------------------

import argparse
import pathlib
import sys

# Figure, and the routed figure that the model must match. The model's
# setup and hold carry the derates of the constraints, but its delays do
# not, so clock to output and insertion are held to the routed figures
# timed with the derates set to one.
CHECKED = [
    ("setup",               "setup"),
    ("hold",                "hold"),
    ("clock_to_output_max", "clock_to_output_max_underated"),
    ("clock_to_output_min", "clock_to_output_min_underated"),
    ("insertion_max",       "insertion_max_underated"),
    ("insertion_min",       "insertion_min_underated"),
]


# Figures whose misses a pending row can list, by its key
KEYS = {"insertion_min": "model_insertion", "insertion_max": "model_insertion"}


def read_table(path):
    """{(figure, port or clock): (value, clock or sink)} of one arcs.txt."""
    figures = {}
    header = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] in ("form", "mode", "corner") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "clock" and len(words) == 4:
                float(words[2])
            elif words[0].startswith(("setup", "hold", "clock_to_output")) and len(words) == 4:
                figures[(words[0], words[1])] = (float(words[3]), words[2])
            elif words[0].startswith("insertion") and len(words) == 4:
                figures[(words[0], words[1])] = (float(words[2]), words[3])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}") from None
    for key in ("form", "mode", "corner"):
        if key not in header:
            raise ValueError(f"{path}: no {key} line")
    return header, figures


def compare(folder, tolerance):
    rows, failures = [], []
    pairs = sorted(folder.glob("*/*/routed/arcs.txt"))
    if not pairs:
        failures.append(f"{folder}: no MODE/CORNER/routed/arcs.txt")
    for routed_path in pairs:
        model_path = routed_path.parent.parent / "model" / "arcs.txt"
        case = f"{routed_path.parent.parent.parent.name}/{routed_path.parent.parent.name}"
        try:
            routed_header, routed = read_table(routed_path)
            model_header, model = read_table(model_path)
        except (OSError, ValueError) as error:
            failures.append(f"{case}: {error}")
            continue
        if (routed_header["mode"], routed_header["corner"]) != (model_header["mode"], model_header["corner"]):
            failures.append(f"{case}: the routed table is {routed_header['mode']}/{routed_header['corner']}, "
                            f"the model's {model_header['mode']}/{model_header['corner']}")
        for figure, reference in CHECKED:
            keys = sorted(key for key in model if key[0] == figure)
            if not keys:
                failures.append(f"{case}: the model table has no {figure}")
            for _, name in keys:
                model_value, model_word = model[(figure, name)]
                if (figure, name) not in routed or (reference, name) not in routed:
                    failures.append(f"{case}: the routed table has no {figure} or {reference} of {name}")
                    continue
                routed_value, routed_word = routed[(figure, name)]
                reference_value, _ = routed[(reference, name)]
                difference = (model_value - reference_value) * 1000.0
                underated = reference_value if reference != figure else None
                rows.append((case, figure, name, routed_word, routed_value, underated, model_value, difference))
                if abs(difference) > tolerance:
                    message = (f"{case}: {figure} of {name} is {model_value:.4f} ns in the model against "
                               f"{reference_value:.4f} ns routed ({difference:+.0f} ps)")
                    failures.append((KEYS.get(figure), message))
    return rows, [failure if isinstance(failure, tuple) else (None, failure) for failure in failures]


def pending_keys(path):
    keys = set()
    if path:
        for line in open(path):
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, help="pending list whose keyed rows are reported as open")
    args = parser.parse_args()

    rows, keyed_failures = compare(args.folder, args.tolerance_ps)
    listed = pending_keys(args.pending)
    failures = [message for key, message in keyed_failures if key not in listed]
    opened = [message for key, message in keyed_failures if key in listed]
    for key in sorted(listed & set(KEYS.values())):
        if not any(failure_key == key for failure_key, _ in keyed_failures):
            failures.append(f"pending row {key} is listed but nothing under it fails")
    lines = [f"{'mode/corner':<18} {'figure':<20} {'port or clock':<16} {'routed':>8} {'underated':>10} "
             f"{'model':>8} {'diff ps':>8}  clock or routed sink"]
    for case, figure, name, word, routed_value, underated, model_value, difference in rows:
        underated = f"{underated:10.4f}" if underated is not None else f"{'-':>10}"
        lines.append(f"{case:<18} {figure:<20} {name:<16} {routed_value:8.4f} {underated} "
                     f"{model_value:8.4f} {difference:+8.1f}  {word}")
    for failure in opened:
        lines.append(f"OPEN {failure}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "fail" if failures else ("open" if opened else "pass")
    lines.append(f"model_check: {verdict}, {len(rows)} figures, {len(failures)} failed, {len(opened)} open and listed "
                 f"(tolerance {args.tolerance_ps:.0f} ps)")
    text = "\n".join(lines)
    print(text)
    if args.out:
        args.out.write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
