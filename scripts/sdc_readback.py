#!/usr/bin/env python3
# ---------------------------------------------------------------
# sdc_readback.py : hand-off SDC against the source constraints
# ---------------------------------------------------------------

import argparse
import os
import pathlib
import re
import sys

# The session may open the hand-off files, its own script and folder, and
# system files. Anything else was read on behalf of the SDC.
SYSTEM_PREFIXES = ("/usr/", "/lib/", "/lib64/", "/etc/", "/proc/", "/sys/", "/dev/")
SESSION_SCRIPT = "scripts/sdc_readback.tcl"
FILE_COMMANDS = {"source", "open", "exec", "load", "package", "glob", "file", "cd", "read_sdc", "read_liberty",
                 "read_verilog", "read_spef", "read_lef", "read_def", "read_db", "include"}
OPENED = re.compile(r'\bopen(?:at)?\((?:AT_FDCWD, )?"([^"]+)"')
MESSAGE = re.compile(r"^\[?(WARNING|ERROR)\b|^(Warning|Error)\b")


def read_report(path):
    report = {"clocks": set(), "unconstrained": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("sdc", "form") and len(words) == 2:
            report[words[0]] = words[1]
        elif words[0] == "clock" and len(words) == 4:
            report["clocks"].add((words[1], float(words[2]), words[3]))
        elif words[0] == "unconstrained" and len(words) == 3:
            report["unconstrained"].append((words[1], words[2]))
        elif words[0] == "unconstrained_count" and len(words) == 2:
            report["count"] = int(words[1])
        elif words[0] in ("setup_slack_ns", "hold_slack_ns", "setup_tns_ns") and len(words) == 2:
            report[words[0]] = float(words[1])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("sdc", "count", "setup_slack_ns", "hold_slack_ns", "setup_tns_ns"):
        if key not in report:
            raise ValueError(f"{path}: no {key} line")
    return report


def read_messages(path):
    """Warnings and errors that the session gave while it read the SDC."""
    messages, reading = [], False
    for line in open(path):
        if line.startswith("sdc_readback: reading"):
            reading = True
        elif line.startswith("sdc_readback: read "):
            return messages
        elif reading and MESSAGE.match(line):
            messages.append(line.strip())
    raise ValueError(f"{path}: the session did not finish reading the SDC")


def opened_files(path):
    files = set()
    for line in open(path):
        match = OPENED.search(line)
        if match and not re.search(r"= -1 E", line):
            files.add(match.group(1))
    if not files:
        raise ValueError(f"{path}: no opened file listed")
    return files


def file_commands(sdc):
    """Lines of an SDC that read a file or name an absolute path."""
    found = []
    for number, line in enumerate(open(sdc), 1):
        text = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        commands = re.findall(r"(?:^|[\[;])\s*([A-Za-z_]\w*)", text)
        paths = re.findall(r"(?:^|[\s{\"])(/[\w.]|\.\./)", text)
        if any(command in FILE_COMMANDS for command in commands) or paths:
            found.append(f"{sdc}:{number}: {line.strip()}")
    return found


def check_mode(folder, mode, handoff, tolerance):
    failures, row = [], {}
    delivered_dir, source_dir = folder / mode / "delivered", folder / mode / "source"
    try:
        delivered = read_report(delivered_dir / "readback.txt")
        source = read_report(source_dir / "readback.txt")
        delivered_messages = read_messages(delivered_dir / "sdc_readback.log")
        source_messages = read_messages(source_dir / "sdc_readback.log")
        files = opened_files(delivered_dir / "files.txt")
        lines = file_commands(delivered["sdc"])
    except (OSError, ValueError) as error:
        return [f"{mode}: {error}"], row

    allowed = {os.path.normpath(path) for path in handoff + [delivered["sdc"], SESSION_SCRIPT]}
    outside = sorted(path for path in files
                     if not path.startswith(SYSTEM_PREFIXES)
                     and os.path.normpath(path) not in allowed
                     and not os.path.normpath(path).startswith(os.path.normpath(str(delivered_dir)) + os.sep))
    for path in outside:
        failures.append(f"{mode}: the session with {delivered['sdc']} read {path}, which is not in the hand-off")
    for line in lines:
        failures.append(f"{mode}: a file or path is named in {line}")

    for message in sorted(set(delivered_messages) - set(source_messages)):
        failures.append(f"{mode}: reading {delivered['sdc']} gave a message that the source does not: {message}")

    if delivered["clocks"] != source["clocks"]:
        failures.append(f"{mode}: clocks {sorted(delivered['clocks'])} differ from the source's {sorted(source['clocks'])}")

    loaded = [name for kind, name in delivered["unconstrained"] if kind != "unloaded_input"]
    if loaded:
        failures.append(f"{mode}: {len(loaded)} unconstrained endpoints, first {loaded[0]}")
    if sorted(delivered["unconstrained"]) != sorted(source["unconstrained"]) or delivered["count"] != source["count"]:
        failures.append(f"{mode}: {delivered['count']} unconstrained endpoints against the source's {source['count']}")

    for key in ("setup_slack_ns", "hold_slack_ns", "setup_tns_ns"):
        difference = (delivered[key] - source[key]) * 1000.0
        row[key] = (delivered[key], source[key], difference)
        if abs(difference) > tolerance:
            failures.append(f"{mode}: {key} {delivered[key]:.4f} against the source's {source[key]:.4f} "
                            f"({difference:+.1f} ps)")
    row["unconstrained"] = (len(loaded), delivered["count"] - len(loaded), source["count"])
    row["outside"] = len(outside)
    return failures, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--handoff", action="append", default=[], help="a file of the hand-off that the session may read")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()

    print(f"{'mode':<12} {'endpoints':>9} {'unloaded':>9} {'source':>7} {'setup':>8} {'source':>8} "
          f"{'hold':>8} {'source':>8} {'outside':>8}")
    failures = []
    for mode in args.modes:
        found, row = check_mode(args.folder, mode, args.handoff, args.tolerance_ps)
        failures += found
        if row:
            endpoints, unloaded, source_count = row["unconstrained"]
            setup, hold = row["setup_slack_ns"], row["hold_slack_ns"]
            print(f"{mode:<12} {endpoints:>9} {unloaded:>9} {source_count:>7} {setup[0]:8.4f} {setup[1]:8.4f} "
                  f"{hold[0]:8.4f} {hold[1]:8.4f} {row['outside']:>8}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"sdc_readback: {'fail' if failures else 'pass'}, {len(args.modes)} modes, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
