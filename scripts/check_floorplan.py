#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py : placed DEF against the floorplan targets
# ---------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict

# ===============================================================
# Targets
# ===============================================================

UTILIZATION_TARGET  = 0.62
UTILIZATION_BAND    = (0.615, 0.625)
REGION_LIMIT        = 0.72
ASPECT              = 1.5
ASPECT_TOLERANCE    = 0.001
CLOCK_ENTRY_REACH   = 20.0
INNER_CORNER_REACH  = 400.0
EDGE_REACH          = 30.0
REGISTER_REACH      = 30.0
EDGE_TOLERANCE      = 1.0
BANK_COLUMNS        = 2

# Key of each pending row the check can hold open, and the stage whose figure it judges.
KEYED_CHECKS = {"region_density": "placement", "utilization": "after tree"}

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
BANK_MASTER       = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DESCRIPTOR_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
FIFO_MASTER       = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_COUNTS = {
    BANK_MASTER:       8,
    DESCRIPTOR_MASTER: 1,
    FIFO_MASTER:       4,
}
PLAN_REGIONS = ("upper_west", "lane_select", "inner_corner", "lower_east")
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
SCAN_FLOP_PREFIX = "sg13g2_sdf"
OUTPUT_PIN = re.compile(r"A_DOUT\[\d+\]$")

# Port groups: (name pattern, side)
PORT_SIDES = [
    (r"s_axis_.*",                                           "west_upper"),
    (r"req_.*",                                              "west_upper"),
    (r"(clk_mem|clk_cfg|rst_mem_n)",                         "west_clock"),
    (r"(test_mode|scan_en|scan_in.*|scan_out.*|clk_scan)",   "west_test"),
    (r"(mod.*|clk_hr|clk_lr|rst_mod_n)",                     "east_south"),
    (r"(s_axil_.*|cfg_irq|rst_cfg_n)",                       "notch"),
]

REQUIRED_SETTINGS = (
    "die_outline", "notch_box", "core_outline", "site_width", "row_height", "signal_layers", "clock_layers",
    "bank_column_x", "bank_column_gap", "bank_column_counts", "bank_y0", "bank_pin_channels", "bank_back_gap",
    "descriptor_x", "descriptor_top_gap", "fifo_south_y", "fifo_pin_channel", "macro_halo",
    "clock_entry_y", "unit_regions", "region_density_limit", "place_density",
)


# ===============================================================
# Readers
# ===============================================================

def tcl_words(text):
    """Words of a Tcl list, with their braces or quotes taken off."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth, end = 1, index + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                raise ValueError(f"unbalanced braces in {text[index:index + 40]!r}")
            words.append(text[index + 1:end - 1])
            index = end
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise ValueError(f"unbalanced quotes in {text[index:index + 40]!r}")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path, columns=None):
    """Global variables of a Tcl settings file, as tclsh leaves them after sourcing it.

    Given the bank columns as boxes, west to east, the unit regions are
    evaluated for them as well, under the name unit_regions.
    """
    script = """
        package require json::write
        set settings [interp create]
        set before [$settings eval {info globals}]
        $settings eval [list source [lindex $argv 0]]
        if {[llength $argv] > 1} {
            set regions [$settings eval [list floorplan_regions {*}[lrange $argv 1 end]]]
            $settings eval [list set unit_regions $regions]
        }
        set values {}
        foreach name [lsort [$settings eval {info globals}]] {
            if {$name ni $before && ![$settings eval [list array exists ::$name]]} {
                lappend values $name [json::write string [$settings eval [list set ::$name]]]
            }
        }
        puts [json::write object {*}$values]
    """
    arguments = [" ".join(f"{value:.2f}" for value in box) for box in columns or ()]
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)] + arguments, input=script,
                            capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"{path}: {result.stderr.strip() or 'tclsh failed'}")
    return json.loads(result.stdout)


def numbers(text):
    return [float(value) for value in text.split()]


def corners(text):
    values = numbers(text)
    return list(zip(values[0::2], values[1::2]))


def read_regions(text):
    """unit_regions as {name: [boxes]}, in the settings' order."""
    regions = {}
    for entry in tcl_words(text):
        name, boxes, _patterns = tcl_words(entry)
        regions[name] = [tuple(numbers(box)) for box in tcl_words(boxes)]
    return regions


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


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(inner, outer, tolerance=0.01):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def holds(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def grid_boxes(xs, ys, filled):
    """Disjoint boxes of the grid cells whose centre passes filled, merged along each band."""
    xs, ys = sorted(set(xs)), sorted(set(ys))
    boxes = []
    for y1, y2 in zip(ys, ys[1:]):
        start = None
        for x1, x2 in zip(xs, xs[1:]):
            inner = filled((x1 + x2) / 2, (y1 + y2) / 2)
            if inner and start is None:
                start = x1
            elif not inner and start is not None:
                boxes.append((start, y1, x1, y2))
                start = None
        if start is not None:
            boxes.append((start, y1, xs[-1], y2))
    return boxes


def cover(include, exclude=()):
    """Disjoint boxes of the union of include less the union of exclude."""
    edges = list(include) + list(exclude)
    return grid_boxes([value for box in edges for value in (box[0], box[2])],
                      [value for box in edges for value in (box[1], box[3])],
                      lambda x, y: any(holds(box, x, y) for box in include)
                      and not any(holds(box, x, y) for box in exclude))


def polygon_boxes(points):
    """Disjoint boxes of a rectilinear polygon."""
    def filled(x, y):
        crossings = 0
        for index, (x1, y1) in enumerate(points):
            x2, y2 = points[(index + 1) % len(points)]
            if x1 == x2 and x1 > x and min(y1, y2) <= y < max(y1, y2):
                crossings += 1
        return crossings % 2 == 1
    return grid_boxes([x for x, _ in points], [y for _, y in points], filled)


def covered_area(box, boxes):
    return sum(overlap(box, other) for other in boxes)


def within(box, boxes):
    return covered_area(box, boxes) >= box_area(box) - 0.01


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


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


def row_box(row, sites, units):
    # ROW name site x y orient DO n BY m STEP sx sy
    site = row[2]
    if site not in sites:
        return None
    x, y = float(row[3]) / units, float(row[4]) / units
    count = int(row[7])
    step = float(row[11]) / units if len(row) > 11 else sites[site][0]
    return (x, y, x + count * step, y + sites[site][1])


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


def read_floorplan(settings):
    """Outline, core and regions of the settings, as disjoint boxes in um."""
    die = corners(settings["die_outline"])
    core = corners(settings["core_outline"])
    floorplan = {"die": die, "die_boxes": polygon_boxes(die), "notch": tuple(numbers(settings["notch_box"])),
                 "core": core, "core_boxes": polygon_boxes(core)}
    floorplan["die_bounds"] = bounds(floorplan["die_boxes"])
    floorplan["core_bounds"] = bounds(floorplan["core_boxes"])
    floorplan["unit_regions"] = read_regions(settings["unit_regions"])
    floorplan["regions"] = {name: cover(boxes) for name, boxes in floorplan["unit_regions"].items()}
    every_box = [box for boxes in floorplan["unit_regions"].values() for box in boxes]
    floorplan["bank_array"] = cover(floorplan["core_boxes"], every_box)
    return floorplan


def check_outline(design, floorplan, report):
    die = design["die"]
    if not die:
        report.fail("outline: the DEF has no DIEAREA")
        return
    if len(die) == 2:
        die = [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
    expected = floorplan["die"]
    if sorted(die) != sorted(expected):
        report.fail(f"outline: die {die} differs from the settings' {expected}")

    # L shape
    x1, y1, x2, y2 = floorplan["die_bounds"]
    width, height = x2 - x1, y2 - y1
    if abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        report.fail(f"outline: bounding box {width:.2f} x {height:.2f} um is not 3:2")
    notch = floorplan["notch"]
    quarter = (x1 + width / 2, y1 + height / 2, x2, y2)
    if any(abs(a - b) > 0.01 for a, b in zip(notch, quarter)):
        report.fail(f"outline: notch {notch} is not the north-east quarter {quarter} of the box")
    area = polygon_area(expected)
    if abs(area - width * height * 0.75) > 1.0 or covered_area(notch, floorplan["die_boxes"]) > 0:
        report.fail(f"outline: die area {area:.0f} um2 is not the L of three quarters of the box")

    # Core and rows
    core_boxes = floorplan["core_boxes"]
    if any(overlap(box, notch) > 0 for box in core_boxes) or not all(within(box, floorplan["die_boxes"])
                                                                     for box in core_boxes):
        report.fail("outline: the core leaves the die or reaches into the notch")
    rows = [box for box in (row_box(row, design["sites"], design["units"]) for row in design["rows"]) if box]
    outside = [box for box in rows if not within(box, core_boxes)]
    if outside:
        report.fail(f"outline: {len(outside)} rows leave the core of the settings, first at {outside[0]}")
    if len(rows) != len(design["rows"]):
        report.fail(f"outline: {len(design['rows']) - len(rows)} rows on a site the LEF does not give")
    core_area = polygon_area(floorplan["core"])
    report.note(f"outline: {width:.2f} x {height:.2f} um box, {len(die)}-corner die of {area / 1e6:.3f} mm2, "
                f"core {core_area / 1e6:.3f} mm2, {len(rows)} rows")


def check_notch(design, sizes, floorplan, report):
    notch = floorplan["notch"]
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


def check_regions(floorplan, report):
    regions = floorplan["regions"]
    for name in PLAN_REGIONS:
        if name not in regions:
            report.fail(f"regions: the settings have no region {name}")
    names = list(regions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            shared = sum(covered_area(box, regions[second]) for box in regions[first])
            if shared > 0:
                report.fail(f"regions: {first} and {second} share {shared:.0f} um2")
    for name, boxes in regions.items():
        outside = sum(box_area(box) - covered_area(box, floorplan["core_boxes"]) for box in boxes)
        if outside > 0.01:
            report.fail(f"regions: {name} reaches {outside:.0f} um2 outside the core")


def west_column_top(design, sizes, settings):
    west_x = float(settings["bank_column_x"])
    tops = [placed_box(component, sizes)[3] for component in design["components"].values()
            if component["master"] == BANK_MASTER and component["status"] and abs(component["x"] - west_x) < 0.01]
    return max(tops, default=None)


def bank_columns(design, sizes):
    """Box around the banks of each column, west to east."""
    columns = defaultdict(list)
    for component in design["components"].values():
        if component["master"] == BANK_MASTER and component["status"]:
            box = placed_box(component, sizes)
            columns[round(box[0], 2)].append(box)
    return [bounds(boxes) for _, boxes in sorted(columns.items())]


def check_pins(design, sizes, floorplan, settings, report):
    boxes = {}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or name.startswith(("VDD.", "VSS.")):
            continue
        if not pin["place"] or not pin["rect"]:
            report.fail(f"pins: {name} is not placed")
            continue
        boxes[name] = pin_box(pin)
    west, _, east, _ = floorplan["die_bounds"]
    corner_x, corner_y = floorplan["notch"][:2]
    column_top = west_column_top(design, sizes, settings)
    if column_top is None:
        report.fail("pins: no bank stands in the west column, so the ports beside it cannot be checked")
        column_top = float("inf")
    clear_y = column_top + float(settings["macro_halo"])
    clock_y = float(settings["clock_entry_y"])
    ingest_low = min((box[1] for name, box in boxes.items() if name.startswith(("s_axis_", "req_"))), default=None)

    for name, box in boxes.items():
        base = name.split("[")[0]
        side = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, base)), None)
        if side is None:
            report.fail(f"pins: {name} belongs to no port group")
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        on_west = box[0] <= west + EDGE_TOLERANCE
        on_east = box[2] >= east - EDGE_TOLERANCE
        if on_west and box[1] < clear_y:
            report.fail(f"pins: {name} at {centre} stands beside the west bank column, "
                        f"below y = {clear_y:.2f} um")
        if side == "west_upper" and not (on_west and centre[1] >= corner_y):
            report.fail(f"pins: {name} at {centre} is not on the west edge above y = {corner_y:.1f} um")
        elif side == "west_clock" and not (on_west and abs(centre[1] - clock_y) <= CLOCK_ENTRY_REACH):
            report.fail(f"pins: {name} at {centre} is not on the west edge within {CLOCK_ENTRY_REACH:.0f} um "
                        f"of y = {clock_y:.0f} um")
        elif side == "west_test" and not (on_west and ingest_low is not None and centre[1] < ingest_low):
            report.fail(f"pins: {name} at {centre} is not on the west edge below the ingest group")
        elif side == "east_south" and not (on_east and centre[1] <= corner_y):
            report.fail(f"pins: {name} at {centre} is not on the east edge south of the notch")
        elif side == "notch":
            on_notch_west = abs(box[2] - corner_x) <= EDGE_TOLERANCE and centre[1] >= corner_y
            on_notch_south = abs(box[3] - corner_y) <= EDGE_TOLERANCE and centre[0] >= corner_x
            reach = max(abs(centre[0] - corner_x), abs(centre[1] - corner_y))
            if not (on_notch_west or on_notch_south) or reach > INNER_CORNER_REACH:
                report.fail(f"pins: {name} at {centre} is not on the notch's inner edges within "
                            f"{INNER_CORNER_REACH:.0f} um of the corner")
    report.note(f"pins: {len(boxes)} signal pins checked, west ports clear above y = {clear_y:.2f} um")


def check_macros(design, sizes, classes, floorplan, settings, report):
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
            report.fail(f"macros: {name} has orientation {component['orient']}, "
                        f"only R0 (N) and MX (FS) keep pins on a long edge")
        boxes[name] = placed_box(component, sizes)
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]) > 0:
                report.fail(f"macros: {first} overlaps {second}")
    notch = floorplan["notch"]
    for name in names:
        if overlap(boxes[name], notch) > 0:
            report.fail(f"macros: {name} at {boxes[name]} reaches into the notch")
    core_x1, core_y1, core_x2, core_y2 = floorplan["core_bounds"]

    # Bank array
    banks = [name for name in by_master[BANK_MASTER] if name in boxes]
    for name in banks:
        if not within(boxes[name], floorplan["bank_array"]):
            report.fail(f"macros: bank {name} at {boxes[name]} leaves the bank array (the core outside the regions)")
    columns = sorted({round(boxes[name][0], 2) for name in banks})
    bank_width, bank_height = sizes[BANK_MASTER]
    west_x = float(settings["bank_column_x"])
    columns_x = [west_x, west_x + bank_width + float(settings["bank_column_gap"])]
    counts = [int(value) for value in numbers(settings["bank_column_counts"])]
    channels = numbers(settings["bank_pin_channels"])
    if len(columns) != BANK_COLUMNS or len(columns_x) != BANK_COLUMNS:
        report.fail(f"macros: banks in {len(columns)} columns, settings give {len(columns_x)}, "
                    f"expected {BANK_COLUMNS}")
    if any(abs(a - b) > 0.01 for a, b in zip(columns, columns_x)) or len(columns) != len(columns_x):
        report.fail(f"macros: bank columns at x = {columns}, the settings' at {columns_x}")
    back_gap = float(settings["bank_back_gap"])
    for column, count, channel in zip(columns, counts, channels):
        members = sorted((name for name in banks if abs(boxes[name][0] - column) < 0.01), key=lambda n: boxes[n][1])
        if len(members) != count:
            report.fail(f"macros: {len(members)} banks in the column at x = {column}, expected {count}")
        if members and abs(boxes[members[0]][1] - core_y1) > 0.01:
            report.fail(f"macros: the bank column at x = {column} starts at y = {boxes[members[0]][1]}, "
                        f"not on the core's south edge at {core_y1}")
        for upper, lower in zip(members[1::2], members[2::2]):
            gap = boxes[lower][1] - boxes[upper][3]
            if abs(gap - back_gap) > 0.5:
                report.fail(f"macros: banks {upper} and {lower} stand {gap:.2f} um back to back, "
                            f"expected {back_gap:.0f}")
        check_facing(members, boxes, macros, channel, "bank", report)
    if len(columns) == BANK_COLUMNS:
        east_column = [name for name in banks if abs(boxes[name][0] - columns[-1]) < 0.01]
        top = max(boxes[name][3] for name in east_column)
        pairs = counts[-1] // 2
        planned_top = float(settings["bank_y0"]) + pairs * (2 * bank_height + channels[-1]) + (pairs - 1) * back_gap
        if top > planned_top + 0.01:
            report.fail(f"macros: the east bank column rises to y = {top:.2f} um, above {planned_top:.2f} um")
        if top >= notch[1]:
            report.fail(f"macros: the east bank column rises to y = {top:.2f} um, not below the notch")

    # Rate FIFOs: the column a halo or up to a site more inside the core's east
    # edge, the northern pair on the last row a halo or more under the notch
    halo = float(settings["macro_halo"])
    site, row = float(settings["site_width"]), float(settings["row_height"])
    fifos = [name for name in by_master[FIFO_MASTER] if name in boxes]
    for name in fifos:
        box = boxes[name]
        if not (0 <= core_x2 - box[2] <= EDGE_REACH) or not within(box, floorplan["regions"].get("lower_east", [])):
            report.fail(f"macros: rate FIFO {name} at {box} is not at the east edge of the lower east region")
        if not halo - 0.01 <= core_x2 - box[2] < halo + site - 0.01:
            report.fail(f"macros: rate FIFO {name} ends {core_x2 - box[2]:.2f} um inside the core, "
                        f"the settings' halo is {halo:.2f} um")
    bottoms = sorted(boxes[name][1] for name in fifos if macros[name]["orient"] == "FS")
    tops = sorted(boxes[name][3] for name in fifos if macros[name]["orient"] == "N")
    south_y, notch_y = float(settings["fifo_south_y"]), float(settings["core_notch_y"])
    if len(bottoms) != 2 or abs(bottoms[0] - south_y) > 0.01:
        report.fail(f"macros: rate FIFO pairs start at y = {bottoms}, the settings' southern pair at {south_y}")
    if len(tops) != 2 or not halo - 0.01 <= notch_y - tops[-1] < halo + row - 0.01:
        report.fail(f"macros: the northern rate FIFO pair ends at y = {tops[-1:]}, not a halo to a halo and a row "
                    f"under the core's notch edge at {notch_y}")
    check_facing(fifos, boxes, macros, float(settings["fifo_pin_channel"]), "rate FIFO", report)

    # Descriptor SRAM
    descriptor_x = float(settings["descriptor_x"])
    descriptor_top = core_y2 - float(settings["descriptor_top_gap"])
    for name in (name for name in by_master[DESCRIPTOR_MASTER] if name in boxes):
        box = boxes[name]
        if not (0 <= core_y2 - box[3] <= EDGE_REACH) or not within(box, floorplan["regions"].get("upper_west", [])):
            report.fail(f"macros: descriptor SRAM {name} at {box} is not on the north edge of the upper west")
        if macros[name]["orient"] != "N":
            report.fail(f"macros: descriptor SRAM {name} is {macros[name]['orient']}, its pins must face south (R0)")
        if abs(box[0] - descriptor_x) > 0.01 or abs(box[3] - descriptor_top) > 0.01:
            report.fail(f"macros: descriptor SRAM {name} at x = {box[0]} with its top at {box[3]}, "
                        f"the settings' at {descriptor_x} and {descriptor_top:.2f}")
    report.note(f"macros: {len(boxes)} placed, banks in columns of {counts} at x = {columns}")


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


def check_utilization(design, sizes, classes, floorplan, after_tree, report):
    """Utilization of the core less macros. Returns the placed cells as (x, y, area) at their centres."""
    core_area = polygon_area(floorplan["core"])
    macro_area, cell_area, unplaced = 0.0, 0.0, 0
    cells = []
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            report.fail(f"utilization: no LEF size for {component['master']}")
            return []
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
    free = core_area - macro_area
    utilization = cell_area / free
    stage = "after the tree" if after_tree else "at placement"
    report.note(f"utilization: {cell_area:.0f} um2 of cells over {free:.0f} um2 (core less macros) "
                f"= {utilization:.2%} {stage}, target {UTILIZATION_TARGET:.0%}")
    low, high = UTILIZATION_BAND
    if after_tree and not low <= utilization < high:
        report.fail(f"utilization: {utilization:.2%} after the tree does not round to the target of "
                    f"{UTILIZATION_TARGET:.0%}", key="utilization")
    elif not after_tree and utilization >= high:
        report.fail(f"utilization: {utilization:.2%} at placement is already above the target of "
                    f"{UTILIZATION_TARGET:.0%}")
    return cells


def check_densities(design, sizes, floorplan, settings, cells, after_tree, report):
    for key in ("place_density", "region_density_limit"):
        if float(settings[key]) > REGION_LIMIT:
            report.fail(f"settings: {key} = {settings[key]} is above {REGION_LIMIT:.0%}")
    row_boxes = [box for box in (row_box(row, design["sites"], design["units"]) for row in design["rows"]) if box]
    areas = {"region " + name.replace("_", " "): boxes for name, boxes in floorplan["regions"].items()}
    areas["region bank array"] = floorplan["bank_array"]

    # Channels of the bank pairs, between each MX bank and the bank above it
    banks = {name: placed_box(component, sizes) for name, component in design["components"].items()
             if component["master"] == BANK_MASTER and component["status"]}
    for name, component in sorted(design["components"].items()):
        if name not in banks or component["orient"] != "FS":
            continue
        bank = banks[name]
        partners = [box[1] for box in banks.values() if box[0] == bank[0] and box[1] > bank[3]]
        if partners:
            areas["channel " + name.split(".")[0]] = [(bank[0], bank[3], bank[2], min(partners))]

    report.note(f"{'area':<22}{'cells mm2':>10}{'rows mm2':>10}{'density':>9}")
    for label, boxes in areas.items():
        rows = sum(covered_area(row, boxes) for row in row_boxes)
        used = sum(area for x, y, area in cells if any(holds(box, x, y) for box in boxes))
        density = used / rows if rows else 0.0
        report.note(f"{label:<22}{used / 1e6:>10.3f}{rows / 1e6:>10.3f}{density:>9.1%}")
        if not rows:
            report.fail(f"{label}: no rows")
        elif density > REGION_LIMIT and not after_tree:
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
            if not register["status"]:
                continue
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
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--pending", help="open items list; a keyed miss that it names is reported as open")
    parser.add_argument("--after-tree", action="store_true",
                        help="a layout after the tree and repair: utilization is held to the target, "
                             "region densities are only reported")
    args = parser.parse_args()

    # The regions follow the bank columns as the DEF places them.
    sizes, classes, sites = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    design["sites"] = sites
    columns = bank_columns(design, sizes)
    try:
        if len(columns) != BANK_COLUMNS:
            raise ValueError(f"the regions follow {BANK_COLUMNS} bank columns, and the DEF places banks in "
                             f"{len(columns)}")
        settings = read_settings(args.settings, columns)
        missing = [key for key in REQUIRED_SETTINGS if key not in settings]
        if missing:
            raise ValueError(f"{args.settings} does not set {', '.join(missing)}")
        floorplan = read_floorplan(settings)
    except ValueError as error:
        print(f"FAIL settings: {error}")
        sys.exit(1)
    report = Report()
    if not design["components"]:
        report.fail("placement: the DEF has no components")

    check_outline(design, floorplan, report)
    check_notch(design, sizes, floorplan, report)
    check_layers(design, settings, report)
    check_regions(floorplan, report)
    check_pins(design, sizes, floorplan, settings, report)
    check_macros(design, sizes, classes, floorplan, settings, report)
    check_keepouts(design, sizes, classes, settings, report)
    cells = check_utilization(design, sizes, classes, floorplan, args.after_tree, report)
    check_densities(design, sizes, floorplan, settings, cells, args.after_tree, report)
    check_output_registers(design, sizes, read_lef_pins(args.lef, BANK_MASTER), report)
    check_chains(design, report, args.chains)

    # A miss of a keyed check is open while the pending list names its key.
    # A listed key that this stage judges, with nothing failing under it, is a stale row.
    pending = read_pending(args.pending) if args.pending else {}
    for key, texts in report.keyed.items():
        for text in texts:
            if key in pending:
                report.note(f"OPEN {text} (listed as {key})")
            else:
                report.failures.append(text)
    stage = "after tree" if args.after_tree else "placement"
    for key in pending:
        if KEYED_CHECKS.get(key) == stage and key not in report.keyed:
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
