#!/usr/bin/env python3
# ---------------------------------------------------------------
# gating_checks.py : clock gate enable checks in sign-off's reports
# ---------------------------------------------------------------

import argparse
import os
import sys

GATE_CELL = "sg13g2_slgcp_1"


def read_session(path):
    gates = set()
    checks = {"setup": [], "hold": []}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) > 3 and fields[1] == GATE_CELL:
                gates.update(fields[3:])
            elif fields[0] == "slack" and len(fields) >= 6 and fields[2] in checks:
                checks[fields[2]].append((fields[5], float(fields[4])))
    return gates, checks


def main():
    parser = argparse.ArgumentParser(description="Clock gate enable checks by mode and corner")
    parser.add_argument("signoff_dir", help="output folder of a sign-off run with timing")
    arguments = parser.parse_args()

    timing_dir = os.path.join(arguments.signoff_dir, "timing")
    if not os.path.isdir(timing_dir):
        sys.exit(f"gating_checks: no timing folder in {arguments.signoff_dir}")

    print(f"{'mode':<11} {'corner':<16} {'gates':>5} {'setup':>6} {'worst_ns':>9} {'hold':>6} {'worst_ns':>9}")
    failed = False
    for mode in sorted(os.listdir(timing_dir)):
        for corner in sorted(os.listdir(os.path.join(timing_dir, mode))):
            path = os.path.join(timing_dir, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                print(f"gating_checks: {mode} {corner} has no sta.tsv")
                failed = True
                continue
            gates, checks = read_session(path)
            row = [mode, corner, len(gates)]
            for kind in ("setup", "hold"):
                slacks = [slack for pin, slack in checks[kind]
                          if pin.endswith("/GATE") and pin.rsplit("/", 1)[0] in gates]
                row += [len(slacks), min(slacks) if slacks else float("nan")]
                # Gates without checks mean their enables went untimed.
                if len(slacks) != len(gates) or not gates:
                    failed = True
            print(f"{row[0]:<11} {row[1]:<16} {row[2]:>5} {row[3]:>6} {row[4]:>9.3f} {row[5]:>6} {row[6]:>9.3f}")
    if failed:
        print("GATING CHECKS INCOMPLETE")
        sys.exit(1)
    print("GATING CHECKS COUNTED")


if __name__ == "__main__":
    main()
