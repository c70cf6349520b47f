#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_copy.py : netlist copy with test_mode on the test enable
# ---------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from capture_sim import Design, Library  # noqa: E402
from scan_shift_sim import Netlist  # noqa: E402

OR_GATE = re.compile(r"^sg13g2_or2_")
OR_CELL = "sg13g2_or2_1"
INSERTED = "capture_bad_or"
INSERTED_NET = "capture_bad_enable"
SCAN_ENABLE = ("scan_en", "port")
TEST_MODE = "test_mode"


def pin_rewritten(statement, pin, net):
    new, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s*|[^()]*?)\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise SystemExit(f"bad_copy: could not rewrite pin {pin} in: {statement.strip()[:120]}")
    return new


def test_sources(design):
    nets = {name: design.netlist.instances[name][1][design.roles[name]["test"]] for name in design.gates}
    return nets, Counter(design.source(net) for net in nets.values())


# With test_mode on one input of the OR that forms the test enable, or on
# an OR put in front of each test enable net that comes straight from
# scan_en, every clock gate is open in capture, as in release 1.2.
def plan(design):
    netlist = design.netlist
    nets, sources = test_sources(design)
    if len(sources) == 1:
        (source, cell), = sources
        if OR_GATE.match(cell):
            pins = netlist.instances[source][1]
            if all(design.source(pins.get(pin)) == SCAN_ENABLE for pin in ("A", "B")):
                return [(source, "A", TEST_MODE)], [], f"{source} A moved from {pins['A']} to {TEST_MODE}"
    if set(sources) != {SCAN_ENABLE}:
        found = ", ".join(f"{name} ({cell}) for {count}" for (name, cell), count in sources.most_common(4))
        raise SystemExit(f"bad_copy: the test enables come from {found}, neither scan_en nor one OR of scan_en")
    inserted = {}
    moves = []
    for name, net in nets.items():
        if net not in inserted:
            inserted[net] = len(inserted)
        moves.append((name, design.roles[name]["test"], f"{INSERTED_NET}_{inserted[net]}"))
    added = [(f"{INSERTED}_{number}", net) for net, number in inserted.items()]
    return moves, added, f"{len(added)} ORs of {TEST_MODE} put in front of the test enable nets"


def write_copy(netlist, moves, added, target):
    text = netlist.path.read_text()
    module = re.search(r"\bmodule\s+" + re.escape(netlist.top) + r"\b", text)
    header_end = text.find(";", module.end()) + 1
    changed = {}
    for name, pin, net in moves:
        changed[name] = pin_rewritten(changed.get(name, netlist.statements[name]), pin, net)
    pieces = [text[:header_end]]
    pieces += [f"\n wire {INSERTED_NET}_{number};" for number in range(len(added))]
    position = header_end
    for name in [name for name in netlist.instances if name in changed]:
        statement = netlist.statements[name]
        start = text.find(statement, position)
        if start < 0 or text.find(statement, start + 1) >= 0:
            raise SystemExit(f"bad_copy: the statement of {name} is not found once in the netlist text")
        pieces += [text[position:start], changed[name]]
        position = start + len(statement)
    end = text.find("endmodule", module.end())
    if end < position:
        raise SystemExit("bad_copy: the top module ends before its last clock gate")
    instances = [f" {OR_CELL} {name} (.X({INSERTED_NET}_{number}), .A({TEST_MODE}), .B({netlist.written(net)}));\n"
                 for number, (name, net) in enumerate(added)]
    pieces += [text[position:end], "".join(instances), text[end:]]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("".join(pieces))


def main():
    parser = argparse.ArgumentParser(description="Netlist copy whose clock gates take test_mode or scan_en as "
                                                 "their test enable.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="cell Liberty file, for the clock gate pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="ogallala_pbm")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    netlist = Netlist(arguments.netlist, arguments.top)
    if not any(direction == "input" and name == TEST_MODE for direction, name, _ in netlist.ports):
        raise SystemExit(f"bad_copy: {arguments.netlist} has no input {TEST_MODE}")
    design = Design(netlist, library)
    moves, added, change = plan(design)
    write_copy(netlist, moves, added, arguments.out)

    # The copy read back: every gate's test enable is an OR of test_mode
    copy = Design(Netlist(arguments.out, arguments.top), library)
    _, sources = test_sources(copy)
    for source, cell in sources:
        pins = copy.netlist.instances[source][1] if cell != "port" else {}
        inputs = sorted(copy.source(pins.get(pin)) for pin in ("A", "B")) if OR_GATE.match(cell) else []
        if inputs != sorted([SCAN_ENABLE, (TEST_MODE, "port")]):
            raise SystemExit(f"bad_copy: in the copy, {source} ({cell}) is not an OR of scan_en and {TEST_MODE}")
    if sum(sources.values()) != len(design.gates):
        raise SystemExit(f"bad_copy: the copy holds {sum(sources.values())} of {len(design.gates)} clock gates")
    print(f"bad_copy: {change}, so the test enable of all {len(design.gates)} clock gates "
          f"is {TEST_MODE} or scan_en ({len(design.spare_gates)} spare gates left alone)")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
