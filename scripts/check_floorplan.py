#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py : placed DEF against the floorplan targets
# ---------------------------------------------------------------
"""Hold a placed or routed DEF and the flow settings to the floorplan and scan targets.

Exit status 0 only when every check passes; each failure is printed on its own line.

usage: check_floorplan.py --def FILE --settings flow/settings.tcl --lef FILE [--lef FILE]... [--chains N]
"""

import argparse
import re
import sys
from collections import defaultdict

# ===============================================================
# Targets
# ===============================================================

BOX_WIDTH = 3000.0
BOX_HEIGHT = 2000.0
UTILIZATION_TARGET = 0.62
REGION_LIMIT = 0.70
KEYED_CHECKS = ("region_density",)
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_COUNTS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 8,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 1,
    "RM_IHPSG13_2P_256x32_c2_bm_bist": 4,
}
BANK_ARRAY = (30.0, 10.0, 1700.0, 1000.0)
UPPER_WEST = (0.0, 1000.0, 1500.0, 2000.0)
LOWER_EAST = (1880.0, 0.0, 3000.0, 1000.0)
REGIONS = {
    "upper west": UPPER_WEST,
    "bank array": BANK_ARRAY,
    "lane select": (1700.0, 150.0, 1880.0, 850.0),
    "inner corner": (1150.0, 960.0, 1490.0, 1300.0),
    "lower east": LOWER_EAST,
}
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
SCAN_FLOP_PREFIX = "sg13g2_sdf"
EDGE_TOLERANCE = 1.0

# Port groups: (name pattern, side). Sides: west, west_upper, west_clock, west_test, east_south, notch.
PORT_SIDES = [
    (r"s_axis_.*", "west_upper"),
    (r"req_.*", "west_upper"),
    (r"(clk_mem|clk_cfg|rst_mem_n)", "west_clock"),
    (r"(test_mode|scan_en|scan_in.*|scan_out.*|clk_scan)", "west_test"),
    (r"(mod.*|clk_hr|clk_lr|rst_mod_n)", "east_south"),
    (r"(s_axil_.*|cfg_irq|rst_cfg_n)", "notch"),
]
OUTPUT_PIN = re.compile(r"A_DOUT\[\d+\]$")
REGISTER_REACH = 30.0
CLOCK_ENTRY_Y = 1000.0
CLOCK_ENTRY_REACH = 20.0
INNER_CORNER_REACH = 400.0


# ===============================================================
# Readers
# ===============================================================

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def numbers(text):
    return [float(value) for value in text.split()]


def read_lef_sizes(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        current, site, properties = None, None, False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                current = words[1]
            elif words[0] == "SITE" and current is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and (current or site):
                size = (float(words[1]), float(words[3]))
                if current:
                    sizes[current] = size
                else:
                    sites[site] = size
            elif words[0] == "CLASS" and current:
                classes[current] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (current, site):
                current, site = None, None
    return sizes, classes, sites


def read_lef_pins(paths, master):
    """Centre of the first shape of every pin of one macro, in its own frame."""
    pins = {}
    for path in paths:
        current, pin = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = words[1]
            elif current == master and words[0] == "PIN":
                pin = words[1]
            elif current == master and pin and words[0] == "RECT" and pin not in pins:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return pins


def def_statements(path):
    """Yield (section, tokens) for each statement of the DEF."""
    section = None
    text = open(path).read().replace("(", " ( ").replace(")", " ) ")
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] == "END" and len(tokens) >= 2 and tokens[1] == section:
            tokens = tokens[2:]
            section = None
            if not tokens:
                continue
        if tokens[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS",
                         "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "PINPROPERTIES"):
            section = tokens[0]
            continue
        yield section, tokens


def points_of(tokens):
    points, index = [], 0
    while index < len(tokens):
        if tokens[index] == "(":
            points.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        else:
            index += 1
    return points


def read_def(path):
    design = {"units": 1000.0, "die": [], "rows": [], "components": {}, "pins": {},
              "special": [], "routes": [], "net_pins": defaultdict(list)}
    for section, tokens in def_statements(path):
        keyword = tokens[0]
        units = design["units"]
        if section is None:
            if keyword == "UNITS":
                design["units"] = float(tokens[3])
            elif keyword == "DIEAREA":
                design["die"] = [(float(x) / units, float(y) / units) for x, y in points_of(tokens)]
            elif keyword == "ROW":
                design["rows"].append(tokens)
        elif section == "COMPONENTS" and keyword == "-":
            component = {"master": tokens[2], "status": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    component["status"] = token
                    component["x"] = float(tokens[index + 2]) / units
                    component["y"] = float(tokens[index + 3]) / units
                    component["orient"] = tokens[index + 5]
            design["components"][tokens[1].replace("\\", "")] = component
        elif section == "PINS" and keyword == "-":
            design["pins"][tokens[1]] = parse_pin(tokens, units)
        elif section in ("NETS", "SPECIALNETS") and keyword == "-":
            parse_net(section, tokens, design, units)
    return design


def parse_pin(tokens, units):
    pin = {"layer": None, "rect": None, "place": None, "orient": "N"}
    for index, token in enumerate(tokens):
        if token == "LAYER" and pin["layer"] is None:
            pin["layer"] = tokens[index + 1]
            pin["rect"] = [float(tokens[index + position]) / units for position in (3, 4, 7, 8)]
        elif token in ("PLACED", "FIXED", "COVER"):
            pin["place"] = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units)
            pin["orient"] = tokens[index + 5]
    return pin


def parse_net(section, tokens, design, units):
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        design["net_pins"][name].append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
        index += 4
    layer, width, last = None, 0.0, None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            width = 0.0
            if section == "SPECIALNETS" and index + 2 < len(tokens) and re.match(r"^\d+$", tokens[index + 2]):
                width = float(tokens[index + 2]) / units
            last = None
            index += 2
            continue
        if token == "RECT" and layer:
            close = tokens.index(")", index + 2)
            if close - index == 6 and last is not None:
                # Routed nets give a patch as offsets from the last point.
                offsets = [float(value) / units for value in tokens[index + 2:close]]
                box = [last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3]]
                index = close + 1
            else:
                box = [float(tokens[index + position]) / units for position in (2, 3, 6, 7)]
                index += 9
            design["special" if section == "SPECIALNETS" else "routes"].append((name, layer, box))
            continue
        if token == "(" and layer:
            close = tokens.index(")", index + 1)
            x = last[0] if tokens[index + 1] == "*" and last else float(tokens[index + 1]) / units
            y = last[1] if tokens[index + 2] == "*" and last else float(tokens[index + 2]) / units
            if last is not None:
                # Regular wires run half their width past each point, special wires end at it.
                half = width / 2
                extension = 0.0 if section == "SPECIALNETS" else half
                if last[1] == y:
                    box = [min(last[0], x) - extension, y - half, max(last[0], x) + extension, y + half]
                else:
                    box = [x - half, min(last[1], y) - extension, x + half, max(last[1], y) + extension]
            else:
                box = [x, y, x, y]
            design["special" if section == "SPECIALNETS" else "routes"].append((name, layer, box))
            last = (x, y)
            index = close + 1
            continue
        index += 1


# ===============================================================
# Geometry
# ===============================================================

def polygon_area(points):
    area = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(inner, outer, tolerance=0.01):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_box(pin):
    x1, y1, x2, y2 = pin["rect"]
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[pin["orient"]]
    moved = [turn(x, y) for x, y in corners]
    px, py = pin["place"]
    return (min(x for x, _ in moved) + px, min(y for _, y in moved) + py,
            max(x for x, _ in moved) + px, max(y for _, y in moved) + py)


# ===============================================================
# Checks
# ===============================================================

class Report:
    def __init__(self):
        self.failures = []
        self.lines = []
        self.keyed = defaultdict(list)

    def fail(self, text, key=None):
        if key:
            self.keyed[key].append(text)
        else:
            self.failures.append(text)

    def note(self, text):
        self.lines.append(text)


def check_outline(design, settings, report):
    die = design["die"]
    if not die:
        report.fail("outline: the DEF has no DIEAREA")
        return
    if len(die) == 2:
        die = [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
    expected = numbers(settings["die_outline"])
    expected = list(zip(expected[0::2], expected[1::2]))
    if sorted(die) != sorted(expected):
        report.fail(f"outline: die {die} differs from the settings' {expected}")
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)
    if (width, height) != (BOX_WIDTH, BOX_HEIGHT):
        report.fail(f"outline: bounding box {width:.0f} x {height:.0f} um, expected {BOX_WIDTH:.0f} x {BOX_HEIGHT:.0f}")
    notch = tuple(numbers(settings["notch_box"]))
    if notch != (width / 2, height / 2, width, height):
        report.fail(f"outline: notch {notch} is not the north-east quarter of the box")
    if abs(polygon_area(die) - width * height * 0.75) > 1.0:
        report.fail(f"outline: die area {polygon_area(die):.0f} um2 is not the L of three quarters of the box")
    report.note(f"outline: {len(die)}-corner die, {polygon_area(die) / 1e6:.3f} mm2")


def check_notch(design, sizes, settings, report):
    notch = tuple(numbers(settings["notch_box"]))
    shrunk = (notch[0] + 0.01, notch[1] + 0.01, notch[2], notch[3])
    row_count = 0
    for row in design["rows"]:
        box = row_box(row, design["sites"], design["units"])
        if box and overlap(box, shrunk) > 0:
            row_count += 1
    if row_count:
        report.fail(f"notch: {row_count} rows reach into the notch")
    cells = [name for name, component in design["components"].items()
             if component["status"] and overlap(placed_box(component, sizes), shrunk) > 0]
    if cells:
        report.fail(f"notch: {len(cells)} instances inside it, first {cells[0]}")
    for kind in ("special", "routes"):
        shapes = [shape for shape in design[kind] if overlap(shape[2], shrunk) > 0 or inside(shape[2], shrunk, 0)]
        if shapes:
            name, layer, box = shapes[0]
            report.fail(f"notch: {len(shapes)} {kind} shapes inside it, first {name} on {layer} at {box}")


def row_box(row, sites, units):
    # ROW name site x y orient DO n BY m STEP sx sy
    site = row[2]
    if site not in sites:
        return None
    x, y = float(row[3]) / units, float(row[4]) / units
    count = int(row[7])
    step = float(row[11]) / units if len(row) > 11 else sites[site][0]
    return (x, y, x + count * step, y + sites[site][1])


def check_layers(design, settings, report):
    special_layers = {layer for _, layer, _ in design["special"]}
    signal_layers = {layer for _, layer, _ in design["routes"]}
    bad_special = sorted(layer for layer in special_layers if not (layer in SUPPLY_LAYERS or layer.startswith("via")
                                                                       or layer.startswith("Via") or layer.startswith("TopVia1")))
    if bad_special:
        report.fail(f"layers: supply wires on {bad_special}")
    if "TopMetal2" in special_layers or "TopMetal2" in signal_layers:
        report.fail("layers: TopMetal2 is used")
    bad_signal = sorted(layer for layer in signal_layers if layer not in SIGNAL_LAYERS and not layer.lower().startswith("via"))
    if bad_signal:
        report.fail(f"layers: signal wires on {bad_signal}")
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings.get(key, "").partition("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            report.fail(f"layers: setting {key} = {settings.get(key)} leaves Metal1 to Metal5")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    if not pin_layers <= SUPPLY_LAYERS:
        report.fail(f"layers: pins on {sorted(pin_layers - SUPPLY_LAYERS)}")
    supply_pins = {pin["layer"] for name, pin in design["pins"].items() if name.startswith(("VDD", "VSS"))}
    if supply_pins - {"TopMetal1"}:
        report.fail(f"layers: supply pins on {sorted(supply_pins - {'TopMetal1'})}, expected TopMetal1 only")
    report.note(f"layers: signal {sorted(signal_layers) or 'no routes yet'}, supply {sorted(special_layers)}")


def check_pins(design, report):
    boxes = {}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or name.startswith(("VDD.", "VSS.")):
            continue
        if not pin["place"] or not pin["rect"]:
            report.fail(f"pins: {name} is not placed")
            continue
        boxes[name] = pin_box(pin)
    ingest_low = min((box[1] for name, box in boxes.items() if name.startswith(("s_axis_", "req_"))), default=None)
    for name, box in boxes.items():
        base = name.split("[")[0]
        side = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, base)), None)
        if side is None:
            report.fail(f"pins: {name} belongs to no port group")
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        on_west = box[0] <= EDGE_TOLERANCE
        on_east = box[2] >= BOX_WIDTH - EDGE_TOLERANCE
        if side == "west_upper" and not (on_west and centre[1] >= BOX_HEIGHT / 2):
            report.fail(f"pins: {name} at {centre} is not on the west edge's upper half")
        elif side == "west_clock" and not (on_west and abs(centre[1] - CLOCK_ENTRY_Y) <= CLOCK_ENTRY_REACH):
            report.fail(f"pins: {name} at {centre} is not on the west edge at y = {CLOCK_ENTRY_Y:.0f}")
        elif side == "west_test" and not (on_west and ingest_low is not None and centre[1] < ingest_low):
            report.fail(f"pins: {name} at {centre} is not on the west edge below the ingest group")
        elif side == "east_south" and not (on_east and centre[1] <= BOX_HEIGHT / 2):
            report.fail(f"pins: {name} at {centre} is not on the east edge south of the notch")
        elif side == "notch":
            on_notch_west = abs(box[2] - BOX_WIDTH / 2) <= EDGE_TOLERANCE and centre[1] >= BOX_HEIGHT / 2
            on_notch_south = abs(box[3] - BOX_HEIGHT / 2) <= EDGE_TOLERANCE and centre[0] >= BOX_WIDTH / 2
            reach = max(abs(centre[0] - BOX_WIDTH / 2), abs(centre[1] - BOX_HEIGHT / 2))
            if not (on_notch_west or on_notch_south) or reach > INNER_CORNER_REACH:
                report.fail(f"pins: {name} at {centre} is not on the notch's inner edges near the corner")
    report.note(f"pins: {len(boxes)} signal pins checked")


def check_macros(design, sizes, classes, settings, report):
    macros = {name: component for name, component in design["components"].items()
              if classes.get(component["master"]) == "BLOCK"}
    by_master = defaultdict(list)
    for name, component in macros.items():
        by_master[component["master"]].append(name)
    for master, count in SRAM_COUNTS.items():
        if len(by_master[master]) != count:
            report.fail(f"macros: {len(by_master[master])} instances of {master}, expected {count}")
    boxes = {}
    for name, component in macros.items():
        if component["status"] not in ("FIXED", "PLACED"):
            report.fail(f"macros: {name} is not placed")
            continue
        if component["orient"] not in ("N", "FS"):
            report.fail(f"macros: {name} has orientation {component['orient']}, only R0 (N) and MX (FS) keep pins on a long edge")
        boxes[name] = placed_box(component, sizes)
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]) > 0:
                report.fail(f"macros: {first} overlaps {second}")
    banks = [name for name in by_master["RM_IHPSG13_1P_512x64_c2_bm_bist"] if name in boxes]
    fifos = [name for name in by_master["RM_IHPSG13_2P_256x32_c2_bm_bist"] if name in boxes]
    descriptors = [name for name in by_master["RM_IHPSG13_1P_64x64_c2_bm_bist"] if name in boxes]
    for name in banks:
        if not inside(boxes[name], BANK_ARRAY):
            report.fail(f"macros: bank {name} at {boxes[name]} leaves the bank array {BANK_ARRAY}")
    columns = sorted({boxes[name][0] for name in banks})
    bank_channels = numbers(settings["bank_pin_channels"])
    if len(columns) != len(bank_channels):
        report.fail(f"macros: {len(columns)} bank columns, but {len(bank_channels)} channel widths in the settings")
    for column, channel in zip(columns, bank_channels):
        check_facing([name for name in banks if boxes[name][0] == column], boxes, macros, channel, "bank", report)
    for name in fifos:
        if not inside(boxes[name], LOWER_EAST) or BOX_WIDTH - boxes[name][2] > 30.0:
            report.fail(f"macros: rate FIFO {name} at {boxes[name]} is not at the east edge of the lower east region")
    check_facing(fifos, boxes, macros, float(settings["fifo_pin_channel"]), "rate FIFO", report)
    for name in descriptors:
        if not inside(boxes[name], UPPER_WEST) or BOX_HEIGHT - boxes[name][3] > 30.0:
            report.fail(f"macros: descriptor SRAM {name} at {boxes[name]} is not on the north edge")
        if macros[name]["orient"] != "N":
            report.fail(f"macros: descriptor SRAM {name} is {macros[name]['orient']}, its pins must face south (R0)")
    report.note(f"macros: {len(boxes)} placed")


def check_facing(names, boxes, macros, channel, kind, report):
    """Every macro's pin edge faces a partner's pin edge across the channel."""
    for name in names:
        box = boxes[name]
        pins_on_top = macros[name]["orient"] == "FS"
        partner = None
        for other in names:
            if other == name:
                continue
            other_box = boxes[other]
            same_column = abs(other_box[0] - box[0]) < 0.01 and abs(other_box[2] - box[2]) < 0.01
            if not same_column:
                continue
            if pins_on_top and macros[other]["orient"] == "N" and abs(other_box[1] - box[3] - channel) < 0.5:
                partner = other
            if not pins_on_top and macros[other]["orient"] == "FS" and abs(box[1] - other_box[3] - channel) < 0.5:
                partner = other
        if partner is None:
            side = "north" if pins_on_top else "south"
            report.fail(f"macros: {kind} {name} ({macros[name]['orient']}) has its pins to the {side} "
                        f"and no partner facing it across a {channel:.0f} um channel")


def check_keepouts(design, sizes, classes, settings, report):
    halo = float(settings["macro_halo"]) - 0.01
    macros = [placed_box(component, sizes)
              for component in design["components"].values()
              if classes.get(component["master"]) == "BLOCK" and component["status"]]
    grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros]
    close = 0
    for name, component in design["components"].items():
        if classes.get(component["master"]) == "BLOCK" or not component["status"]:
            continue
        box = placed_box(component, sizes)
        if any(overlap(box, keepout) > 0 for keepout in grown):
            close += 1
    if close:
        report.fail(f"keep-outs: {close} cells within {halo + 0.01:.1f} um of a macro")


def check_utilization(design, sizes, classes, settings, report):
    core = numbers(settings["core_outline"])
    core_area = polygon_area(list(zip(core[0::2], core[1::2])))
    macro_area, cell_area, unplaced = 0.0, 0.0, 0
    cells = []
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            report.fail(f"utilization: no LEF size for {component['master']}")
            return
        width, height = sizes[component["master"]]
        if classes.get(component["master"]) == "BLOCK":
            macro_area += width * height
            continue
        if component["master"].startswith(FILL_PREFIXES):
            continue
        if not component["status"]:
            unplaced += 1
            continue
        cell_area += width * height
        box = placed_box(component, sizes)
        cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, width * height))
    if unplaced:
        report.fail(f"placement: {unplaced} cells are not placed")
    utilization = cell_area / (core_area - macro_area)
    report.note(f"utilization: {cell_area / 1e6:.3f} mm2 of cells over {(core_area - macro_area) / 1e6:.3f} mm2 "
                f"(core less macros) = {utilization:.1%}, target {UTILIZATION_TARGET:.0%}")
    if utilization > UTILIZATION_TARGET:
        report.fail(f"utilization: {utilization:.1%} is over the target of {UTILIZATION_TARGET:.0%}")
    for key in ("place_density", "region_density_limit"):
        if float(settings[key]) > REGION_LIMIT:
            report.fail(f"settings: {key} = {settings[key]} is above {REGION_LIMIT:.0%}")
    row_boxes = [box for box in (row_box(row, design["sites"], design["units"]) for row in design["rows"]) if box]
    report.note(f"{'region':<18}{'cells mm2':>10}{'rows mm2':>10}{'density':>9}")
    for region, area_box in REGIONS.items():
        rows = sum(overlap(box, area_box) for box in row_boxes)
        used = sum(area for x, y, area in cells if area_box[0] <= x < area_box[2] and area_box[1] <= y < area_box[3])
        density = used / rows if rows else 0.0
        report.note(f"{region:<18}{used / 1e6:>10.3f}{rows / 1e6:>10.3f}{density:>9.1%}")
        if not rows:
            report.fail(f"region {region}: no rows")
        elif density > REGION_LIMIT and not settings.get("after_tree"):
            report.fail(f"region {region}: density {density:.1%} is above {REGION_LIMIT:.0%}", key="region_density")
    banks = {name: placed_box(component, sizes) for name, component in design["components"].items()
             if component["master"] == BANK_MASTER and component["status"]}
    for name, component in sorted(design["components"].items()):
        if name not in banks or component["orient"] != "FS":
            continue
        bank = banks[name]
        partners = [box[1] for box in banks.values() if box[0] == bank[0] and box[1] > bank[3]]
        if not partners:
            continue
        channel_box = (bank[0], bank[3], bank[2], min(partners))
        rows = sum(overlap(box, channel_box) for box in row_boxes)
        used = sum(area for x, y, area in cells
                   if channel_box[0] <= x < channel_box[2] and channel_box[1] <= y < channel_box[3])
        density = used / rows if rows else 0.0
        label = "channel " + name.split(".")[0]
        report.note(f"{label:<18}{used / 1e6:>10.3f}{rows / 1e6:>10.3f}{density:>9.1%}")
        if not rows:
            report.fail(f"{label}: no rows")
        elif density > REGION_LIMIT and not settings.get("after_tree"):
            report.fail(f"{label}: density {density:.1%} is above {REGION_LIMIT:.0%}", key="region_density")


def check_output_registers(design, sizes, bank_pins, report):
    """Each A_DOUT pin drives one fixed register placed beside it."""
    components = design["components"]
    if not any(OUTPUT_PIN.match(pin) for pin in bank_pins):
        report.fail(f"output registers: the LEF gives no A_DOUT pins of {BANK_MASTER}")
        return
    width, height = sizes[BANK_MASTER]
    checked, farthest = 0, 0.0
    for net, pins in design["net_pins"].items():
        sources = [(component, pin) for component, pin in pins
                   if OUTPUT_PIN.match(pin) and components.get(component, {}).get("master") == BANK_MASTER]
        if not sources:
            continue
        bank, pin = sources[0]
        loads = [(component, name) for component, name in pins if (component, name) != (bank, pin)]
        if len(loads) != 1 or loads[0][1] != "D":
            report.fail(f"output registers: {bank}/{pin} drives {len(loads)} pins, not one register input")
            continue
        register = components[loads[0][0]]
        if register["status"] != "FIXED":
            report.fail(f"output registers: {loads[0][0]} at {bank}/{pin} is {register['status']}, not fixed")
        macro = components[bank]
        x, y = bank_pins[pin]
        if macro["orient"] == "FS":
            y = height - y
        pin_x, pin_y = macro["x"] + x, macro["y"] + y
        box = placed_box(register, sizes)
        distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
        farthest = max(farthest, distance)
        if distance > REGISTER_REACH:
            report.fail(f"output registers: {loads[0][0]} is {distance:.1f} um from {bank}/{pin}, "
                        f"over {REGISTER_REACH:.0f} um")
        checked += 1
    expected = SRAM_COUNTS[BANK_MASTER] * sum(1 for pin in bank_pins if OUTPUT_PIN.match(pin))
    if checked != expected:
        report.fail(f"output registers: {checked} bank output pins found in the nets, expected {expected}")
    report.note(f"output registers: {checked} checked, farthest {farthest:.1f} um from its pin")


def next_scan_stage(net, index, loads, drives, components):
    """Output pin of the next scan flop or lockup latch behind a net, through buffers and inverters.

    Repair buffers and hold delay cells serve the function and the chain alike,
    so every one behind the net is searched, and a scan input wins over a data
    load.
    """
    queue, visited = [net], {net}
    while queue:
        current = queue.pop(0)
        if ("PIN", f"scan_out[{index}]") in loads[current]:
            return None, True
        for component, pin in loads[current]:
            master = components.get(component, {}).get("master", "")
            if master.startswith(SCAN_FLOP_PREFIX) and pin == "SCD":
                return (component, "Q"), False
            if master.startswith(("sg13g2_dll", "sg13g2_dlh")) and pin == "D":
                return (component, "Q"), False
        for component, pin in loads[current]:
            master = components.get(component, {}).get("master", "")
            output = {"sg13g2_buf": "X", "sg13g2_inv": "Y"}.get(master.rsplit("_", 1)[0])
            if master.startswith("sg13g2_dlygate"):
                output = "X"
            following = drives.get((component, output)) if output and pin == "A" else None
            if following and following not in visited:
                visited.add(following)
                queue.append(following)
    return None, False


def check_chains(design, report, expected):
    components = design["components"]
    scan_flops = [name for name, component in components.items() if component["master"].startswith(SCAN_FLOP_PREFIX)]
    if expected == 0:
        report.note(f"scan: not stitched in this flow yet, {len(scan_flops)} scan flops")
        return
    loads = defaultdict(list)
    drives = {}
    for net, pins in design["net_pins"].items():
        for component, pin in pins:
            loads[net].append((component, pin))
            drives.setdefault((component, pin), net)
    complete = 0
    for index in range(expected):
        net = drives.get(("PIN", f"scan_in[{index}]"))
        length, seen = 0, set()
        ended = False
        while net and net not in seen:
            seen.add(net)
            stage, ended = next_scan_stage(net, index, loads, drives, components)
            if ended:
                break
            if stage and components[stage[0]]["master"].startswith(SCAN_FLOP_PREFIX):
                length += 1
            net = drives.get(stage) if stage else None
        if ended and length:
            complete += 1
        else:
            report.fail(f"scan: chain {index} from scan_in[{index}] does not reach scan_out[{index}] "
                        f"(stopped after {length} flops)")
    report.note(f"scan: {complete} complete chains of {expected}, {len(scan_flops)} scan flops")


def read_pending(path):
    rows = {}
    for line in open(path):
        fields = line.split(None, 1)
        if fields and not line.startswith("#"):
            rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--pending", help="open items list; a keyed miss that it names is reported as open")
    parser.add_argument("--after-tree", action="store_true",
                        help="a layout after the tree: region densities are reported, not held to the placement limit")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    settings["after_tree"] = args.after_tree
    sizes, classes, sites = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    design["sites"] = sites
    report = Report()
    if not design["components"]:
        report.fail("placement: the DEF has no components")

    check_outline(design, settings, report)
    check_notch(design, sizes, settings, report)
    check_layers(design, settings, report)
    check_pins(design, report)
    check_macros(design, sizes, classes, settings, report)
    check_keepouts(design, sizes, classes, settings, report)
    check_utilization(design, sizes, classes, settings, report)
    check_output_registers(design, sizes, read_lef_pins(args.lef, BANK_MASTER), report)
    check_chains(design, report, args.chains)

    # A miss of a keyed check is open while the pending list names its key,
    # and a listed key with nothing failing is a stale row.
    pending = read_pending(args.pending) if args.pending else {}
    for key, texts in report.keyed.items():
        for text in texts:
            if key in pending:
                report.note(f"OPEN {text} (listed as {key})")
            else:
                report.failures.append(text)
    for key in pending:
        if key in KEYED_CHECKS and key not in report.keyed and not args.after_tree:
            report.failures.append(f"pending: nothing fails under the row {key}, so the row must go")

    for line in report.lines:
        print(line)
    for line in report.failures:
        print(f"FAIL {line}")
    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failures in {args.def_file}")
        sys.exit(1)
    print(f"check_floorplan: pass, {args.def_file}")


if __name__ == "__main__":
    main()
