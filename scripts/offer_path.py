#!/usr/bin/env python3
# ---------------------------------------------------------------
# offer_path.py : table of the ready flag paths per mode
# ---------------------------------------------------------------
"""Read FOLDER/MODE/CORNER/offer_path.tsv of every mode and corner and print
the worst slack of the paths from the ready flags into the reader and the
builder. Exit 1 on a negative slack or a functional mode whose builder has
no such path, and 2 on a missing or unreadable table."""

import argparse
import pathlib
import sys

COLUMNS = ["stream", "target", "check", "slack_ns", "startpoint", "endpoint"]


def read_table(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# mode "):
        raise ValueError(f"{path}: no header line")
    if lines[1].split("\t") != COLUMNS:
        raise ValueError(f"{path}: unexpected columns")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        if row["slack_ns"] != "-":
            float(row["slack_ns"])
        rows.append(row)
    if len(rows) != 16:
        raise ValueError(f"{path}: {len(rows)} rows, expected 16")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--functional", nargs="+", default=["high_rate", "low_rate"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    lines = [f"{'Mode':<11} {'Corner':<6} {'Target':<8} {'Setup (ns)':>10} {'Hold (ns)':>10}  Worst setup endpoint"]
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / mode / corner / "offer_path.tsv"
            try:
                rows = read_table(path)
            except (OSError, ValueError) as error:
                print(f"offer_path: FAIL: {error}")
                return 2
            for target in ("reader", "builder"):
                worst = {}
                for check in ("setup", "hold"):
                    found = [r for r in rows if r["target"] == target and r["check"] == check and r["slack_ns"] != "-"]
                    worst[check] = min(found, key=lambda r: float(r["slack_ns"])) if found else None
                    if worst[check] and float(worst[check]["slack_ns"]) < 0:
                        failures.append(f"{mode} {corner} {target} {check} slack {worst[check]['slack_ns']} ns")
                if mode in args.functional and worst["setup"] is None:
                    failures.append(f"{mode} {corner}: no path from the ready flags into the {target}")
                setup = worst["setup"]["slack_ns"] if worst["setup"] else "-"
                hold = worst["hold"]["slack_ns"] if worst["hold"] else "-"
                endpoint = worst["setup"]["endpoint"] if worst["setup"] else "-"
                lines.append(f"{mode:<11} {corner:<6} {target:<8} {setup:>10} {hold:>10}  {endpoint}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        args.out.write_text(text + "\n")
    for failure in failures:
        print(f"offer_path: FAIL: {failure}")
    if failures:
        return 1
    print("offer_path: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
