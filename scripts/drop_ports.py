#!/usr/bin/env python3
# ---------------------------------------------------------------
# drop_ports.py : netlist copy with output ports made wires
# ---------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Port list of the top module
    header = re.compile(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"drop_ports: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in ports if name not in args.port]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    # The dropped outputs stay as wires, so their drivers keep a load.
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as an output of {args.top}")

    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"drop_ports: {args.out} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
