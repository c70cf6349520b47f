#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_report.py : insertion and skew per clock, mode and corner
# ---------------------------------------------------------------

import argparse
import pathlib
import sys

MODES = {
    "high_rate":  ["clk_mem", "clk_cfg", "clk_hr", "clk_lr"],
    "low_rate":   ["clk_mem", "clk_cfg", "clk_hr", "clk_lr"],
    "scan_shift": ["clk_scan"],
}
CORNERS = ["slow", "fast"]

# Sign-off's RC corners scale the nominal extraction's capacitance.
CAPACITANCE_UNIT = {"slow": 1.12, "fast": 0.88}

# Clock that each carrier runs on, by mode
CARRIER_CLOCK = {"high_rate": "clk_hr", "low_rate": "clk_lr"}
CARRIERS = [("a", "carrier_a"), ("b", "carrier_b")]


class Unreadable(Exception):
    pass


def read_arrivals(path, mode, corner, estimates):
    """Returns {clock: [(kind, group, pin, latency)]} and the parasitics line."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    arrivals = {}
    header = None
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            words = line[1:].split()
            found = dict(zip(words[0::2], words[1::2]))
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        if row["scene"] != corner:
            raise Unreadable(f"{path}:{number}: a row of corner {row['scene']} in the {corner} table")
        if row["clock"] == "-":
            arrivals.setdefault("-", []).append((row["kind"], row["group"], row["pin"], None))
            continue
        try:
            latency = float(row["latency_ns"])
        except ValueError:
            raise Unreadable(f"{path}:{number}: no arrival of {row['clock']} at {row['pin']}")
        arrivals.setdefault(row["clock"], []).append((row["kind"], row["group"], row["pin"], latency))

    if found.get("mode") != mode or found.get("corner") != corner:
        raise Unreadable(f"{path}: holds mode {found.get('mode')} corner {found.get('corner')}, "
                         f"expected {mode} {corner}")
    parasitics = found.get("parasitics")
    if parasitics is None:
        raise Unreadable(f"{path}: no parasitics in the header")
    if parasitics == "placement":
        if not estimates:
            raise Unreadable(f"{path}: timed on placement estimates, not on extracted parasitics")
    else:
        try:
            unit = float(found.get("capacitance_unit", ""))
        except ValueError:
            raise Unreadable(f"{path}: no capacitance unit of {parasitics} in the header")
        if abs(unit - CAPACITANCE_UNIT[corner]) > 1e-6:
            raise Unreadable(f"{path}: {parasitics} has a capacitance unit of {unit:g} pF, "
                             f"and sign-off's {corner} corner reads {CAPACITANCE_UNIT[corner]:g}")
    return arrivals, parasitics


def spread(rows):
    times = [row[3] for row in rows]
    return min(times), max(times), max(times) - min(times)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew from arrival tables")
    parser.add_argument("folder", type=pathlib.Path, help="folder with MODE/CORNER/arrivals.tsv")
    parser.add_argument("--max-insertion", type=float, default=3.0, help="ns from the port")
    parser.add_argument("--max-skew", type=float, default=0.6, help="ns within a clock")
    parser.add_argument("--max-bridge", type=float, default=0.3, help="ns between clk_cfg and clk_mem at the bridge")
    parser.add_argument("--estimates", action="store_true", help="accept tables timed on placement estimates")
    parser.add_argument("--out", type=pathlib.Path, help="also write the tables here")
    args = parser.parse_args()

    lines = []
    misses = []

    def say(text=""):
        lines.append(text)

    try:
        data = {(mode, corner): read_arrivals(args.folder / mode / corner / "arrivals.tsv", mode, corner, args.estimates)
                for mode in MODES for corner in CORNERS}
        for (mode, corner), (arrivals, _) in data.items():
            for clock in MODES[mode]:
                if not arrivals.get(clock):
                    raise Unreadable(f"{mode} {corner}: no sinks of {clock}")
            if mode in CARRIER_CLOCK:
                carrier_rows = arrivals[CARRIER_CLOCK[mode]]
                for label, group in CARRIERS:
                    if not any(row[1] == group for row in carrier_rows):
                        raise Unreadable(f"{mode} {corner}: no sinks of carrier {label} on {CARRIER_CLOCK[mode]}")
            if "clk_cfg" in MODES[mode]:
                for clock in ("clk_mem", "clk_cfg"):
                    if not any(row[1] == "bridge" for row in arrivals[clock]):
                        raise Unreadable(f"{mode} {corner}: no bridge registers on {clock}")
    except Unreadable as error:
        print(f"clock_report: {error}", file=sys.stderr)
        return 2

    # ===============================================================
    # Every clock
    # ===============================================================

    say(f"Limits: insertion {args.max_insertion:.2f} ns, skew {args.max_skew:.2f} ns, "
        f"clk_cfg to clk_mem at the bridge {args.max_bridge:.2f} ns")
    say()
    row = "{:<11} {:<6} {:<9} {:>6} {:>7} {:>7} {:>7}  {}"
    say(row.format("mode", "corner", "clock", "sinks", "min_ns", "max_ns", "skew_ns", "parasitics"))
    for mode, clocks in MODES.items():
        for corner in CORNERS:
            arrivals, parasitics = data[(mode, corner)]
            for clock in clocks:
                low, high, skew = spread(arrivals[clock])
                say(row.format(mode, corner, clock, len(arrivals[clock]), f"{low:.3f}", f"{high:.3f}", f"{skew:.3f}",
                               parasitics))
                if high > args.max_insertion:
                    misses.append(f"{mode} {corner} {clock}: insertion {high:.3f} ns")
                if skew > args.max_skew:
                    misses.append(f"{mode} {corner} {clock}: skew {skew:.3f} ns")
            unclocked = arrivals.get("-", [])
            if unclocked:
                misses.append(f"{mode} {corner}: {len(unclocked)} clock pins reached by no clock, "
                              f"such as {unclocked[0][2]}")

    # ===============================================================
    # Modulator clocks through the glitch-free muxes
    # ===============================================================

    say()
    row = "{:<11} {:<6} {:<7} {:<7} {:>6} {:>7} {:>12} {:>7}"
    say(row.format("mode", "corner", "carrier", "clock", "sinks", "min_ns", "insertion_ns", "skew_ns"))
    for mode, clock in CARRIER_CLOCK.items():
        for corner in CORNERS:
            arrivals, _ = data[(mode, corner)]
            for label, group in CARRIERS:
                rows = [entry for entry in arrivals[clock] if entry[1] == group]
                low, high, skew = spread(rows)
                say(row.format(mode, corner, label, clock, len(rows), f"{low:.3f}", f"{high:.3f}", f"{skew:.3f}"))

    # ===============================================================
    # clk_cfg against clk_mem at the bridge
    # ===============================================================

    say()
    row = "{:<11} {:<6} {:>8} {:>8} {:>10}"
    say(row.format("mode", "corner", "mem_pins", "cfg_pins", "worst_ns"))
    for mode, clocks in MODES.items():
        if "clk_cfg" not in clocks:
            continue
        for corner in CORNERS:
            arrivals, _ = data[(mode, corner)]
            mem = [entry[3] for entry in arrivals["clk_mem"] if entry[1] == "bridge"]
            cfg = [entry[3] for entry in arrivals["clk_cfg"] if entry[1] == "bridge"]
            worst = max(max(cfg) - min(mem), max(mem) - min(cfg))
            say(row.format(mode, corner, len(mem), len(cfg), f"{worst:.3f}"))
            if worst > args.max_bridge:
                misses.append(f"{mode} {corner}: clk_cfg and clk_mem {worst:.3f} ns apart at the bridge")

    say()
    for miss in misses:
        say(f"MISS {miss}")
    estimated = any(parasitics == "placement" for _, parasitics in data.values())
    say(("CLOCKS FAIL" if misses else "CLOCKS PASS") + (" (placement estimates)" if estimated else ""))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
