#!/usr/bin/env python3
# ---------------------------------------------------------------
# lef_readback.py : abstract as read back against the floorplan
# ---------------------------------------------------------------

import argparse
import re
import sys

from check_floorplan import read_settings as evaluate_settings

# ===============================================================
# Rules
# ===============================================================

EDGE_TOLERANCE = 1.0
BOX_RATIO = 1.5
RATIO_TOLERANCE = 0.01
CLOCK_ENTRY_Y = 1500.0
CLOCK_ENTRY_REACH = 20.0
INNER_CORNER_REACH = 400.0
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYERS = ("TopVia2", "TopMetal2")
SUPPLY_NETS = ("VDD", "VSS")
SUPPLY_LAYER = "TopMetal1"
OUTER_PIN_LAYER = "Metal3"
NOTCH_SOUTH_PIN_LAYER = "Metal2"

# An obstruction may leave a signal pin open on the pin's layer, so that
# the chip's wire can reach it, but no further than this from its shape.
PIN_OPENING_REACH = 1.0

# Port groups and their edges, in the order of the block specification's
# Pins table, which puts clk_scan, clk_cfg, clk_mem and rst_mem_n at
# y = 1,500 um, above the west bank column.
GROUPS = [
    ("ingest",    r"(s_axis_.*|req_.*)",                             "west, upper half"),
    ("mem_clock", r"(clk_mem|clk_cfg|rst_mem_n|clk_scan)",           "west, at y = 1,500 um"),
    ("test",      r"(test_mode|scan_en|scan_in|scan_out)",           "west, below the ingest group"),
    ("bus",       r"(s_axil_.*|cfg_irq|rst_cfg_n)",                  "notch inner edges, near the corner"),
    ("modulator", r"mod.*",                                          "east, south of the notch"),
    ("mod_clock", r"(clk_hr|clk_lr|rst_mod_n)",                      "east, between the stream pairs"),
]
CARRIER_A = r"(mod0_.*|mod1_.*|mod_a_.*)"
CARRIER_B = r"(mod2_.*|mod3_.*|mod_b_.*)"


# ===============================================================
# Readers
# ===============================================================

def read_settings(path):
    settings = evaluate_settings(path)
    for key in ("die_outline", "notch_box"):
        if key not in settings:
            raise ValueError(f"{path}: no setting {key}")
    outline = [float(value) for value in settings["die_outline"].split()]
    notch = tuple(float(value) for value in settings["notch_box"].split())
    if len(outline) < 8 or len(outline) % 2 or len(notch) != 4:
        raise ValueError(f"{path}: die_outline or notch_box is not a polygon and a box")
    clock_y = float(settings["clock_entry_y"]) if "clock_entry_y" in settings else None
    return list(zip(outline[0::2], outline[1::2])), notch, clock_y


def read_listing(path):
    macro, pins, obstructions = None, {}, []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "macro" and len(words) == 7:
            macro = {"name": words[1], "class": words[2], "size": (float(words[3]), float(words[4])),
                     "origin": (float(words[5]), float(words[6]))}
        elif words[0] == "pin" and len(words) == 5 and words[4] == "none":
            pins.setdefault(words[1], {"direction": words[2], "use": words[3], "shapes": []})
        elif words[0] == "pin" and len(words) == 9:
            pin = pins.setdefault(words[1], {"direction": words[2], "use": words[3], "shapes": []})
            pin["shapes"].append((words[4], tuple(float(value) for value in words[5:9])))
        elif words[0] == "obs" and len(words) == 6:
            obstructions.append((words[1], tuple(float(value) for value in words[2:6])))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if macro is None:
        raise ValueError(f"{path}: no macro line")
    return macro, pins, obstructions


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def_pins(path):
    """Die area and the shapes of every pin, read up to the end of PINS."""
    units, die, pins = 1000.0, [], {}
    statement, in_pins = [], False
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not statement and words[:1] == ["END"]:
                if words[:2] == ["END", "PINS"]:
                    break
                continue
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement[:-1], []
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word not in ("DIEAREA", "(", ")")]
                die = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[0] == "-":
                pins[words[1]] = def_pin_shapes(words, units)
    if not in_pins or not die:
        raise ValueError(f"{path}: no DIEAREA or PINS section")
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return die, pins


def def_pin_shapes(words, units):
    ports, layers = [], []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PORT":
            if layers:
                ports.append(layers)
            layers = []
        elif word == "LAYER":
            numbers = [float(words[index + position]) / units for position in (3, 4, 7, 8)]
            layers.append([words[index + 1], numbers, None])
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
            for layer in layers:
                layer[2] = place
        index += 1
    ports.append(layers)
    shapes = []
    for layers in ports:
        for name, (x1, y1, x2, y2), place in layers:
            if place is None:
                continue
            px, py, orient = place
            corners = [turn(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
            shapes.append((name, (min(x for x, _ in corners) + px, min(y for _, y in corners) + py,
                                  max(x for x, _ in corners) + px, max(y for _, y in corners) + py)))
    return shapes


# ===============================================================
# Geometry
# ===============================================================

def slices(polygon):
    """Rectangles of a rectilinear polygon, in horizontal slices."""
    heights = sorted({y for _, y in polygon})
    edges = list(zip(polygon, polygon[1:] + polygon[:1]))
    boxes = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges if x1 == x2 and (y1 - middle) * (y2 - middle) < 0)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            boxes.append((left, low, right, high))
    return boxes


def notch_of(outline):
    """The box cut out of an L: from its one inner corner to the missing corner of its bounding box."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    corners = [(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))]
    missing = [corner for corner in corners if corner not in outline]
    inner = [point for point in outline if point[0] not in (min(xs), max(xs)) and point[1] not in (min(ys), max(ys))]
    if len(outline) != 6 or len(missing) != 1 or len(inner) != 1:
        raise ValueError(f"the die {outline} is not an L")
    (mx, my), (ix, iy) = missing[0], inner[0]
    return (min(mx, ix), min(my, iy), max(mx, ix), max(my, iy))


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def inside_polygon(box, pieces, tolerance=1e-6):
    return sum(overlap(box, piece) for piece in pieces) >= area(box) - tolerance


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ===============================================================
# Checks
# ===============================================================

class Report:
    def __init__(self):
        self.results = []

    def check(self, name, failures, passed):
        self.results.append((name, failures, passed))


def check_outline(macro, obstructions, outline, notch, settings, report):
    failures = []
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    width, height = box[2] - box[0], box[3] - box[1]
    if abs(width / height - BOX_RATIO) > RATIO_TOLERANCE * BOX_RATIO:
        failures.append(f"the bounding box {width:.3f} x {height:.3f} um is not 3:2")
    quarter = (box[0] + width / 2, box[1] + height / 2, box[2], box[3])
    if any(abs(a - b) > EDGE_TOLERANCE for a, b in zip(notch, quarter)):
        failures.append(f"the notch {notch} is not the north-east quarter {quarter} of the box")
    if settings:
        expected_outline, expected_notch = settings[:2]
        if sorted(outline) != sorted(expected_outline):
            failures.append(f"the DEF die {outline} differs from the settings' outline {expected_outline}")
        if tuple(expected_notch) != tuple(notch):
            failures.append(f"the DEF's notch {notch} differs from the settings' notch {expected_notch}")
    if macro["class"] != "BLOCK":
        failures.append(f"macro class {macro['class']}, expected BLOCK")
    if macro["origin"] != (0.0, 0.0) or box[:2] != (0.0, 0.0):
        failures.append(f"origin {macro['origin']}, outline from {box[:2]}, expected both at 0 0")
    if abs(macro["size"][0] - box[2]) > 1e-3 or abs(macro["size"][1] - box[3]) > 1e-3:
        failures.append(f"SIZE {macro['size'][0]:.3f} x {macro['size'][1]:.3f}, bounding box is "
                        f"{box[2]:.3f} x {box[3]:.3f}")
    pieces = slices(outline)
    shape = [box for layer, box in obstructions if layer == "OVERLAP"]
    outside = [box for box in shape if not inside_polygon(box, pieces)]
    if not shape:
        failures.append("no OVERLAP obstruction gives the outline")
    elif outside:
        failures.append(f"{len(outside)} OVERLAP rectangles leave the L, first {outside[0]}")
    elif abs(union_area(shape) - sum(area(piece) for piece in pieces)) > 1.0:
        failures.append(f"OVERLAP covers {union_area(shape):.0f} um2 of the L's "
                        f"{sum(area(piece) for piece in pieces):.0f} um2")
    report.check("outline", failures,
                 f"L of {width:.3f} x {height:.3f} um less the notch {notch}, "
                 f"OVERLAP gives the L of {union_area(shape) / 1e6:.3f} mm2")


def check_notch(pins, obstructions, notch, report):
    failures = []
    shapes = [(f"obstruction on {layer}", box) for layer, box in obstructions]
    shapes += [(f"pin {name} on {layer}", box) for name, pin in pins.items() for layer, box in pin["shapes"]]
    inside = [(label, box) for label, box in shapes if overlap(box, notch) > 0]
    layers = sorted({label.split(" on ")[-1] for label, _ in shapes})
    for label, box in inside:
        failures.append(f"{label} reaches {overlap(box, notch):.3f} um2 into the notch at {box}")
    report.check("notch", failures, f"no shape inside {notch} on any of {', '.join(layers)}")


def check_chip_layers(pins, obstructions, report):
    failures = []
    for layer, box in obstructions:
        if layer in CHIP_LAYERS:
            failures.append(f"obstruction on {layer} at {box}")
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if layer in CHIP_LAYERS:
                failures.append(f"pin {name} on {layer} at {box}")
    report.check("topmetal2", failures, f"no shape on {' or '.join(CHIP_LAYERS)}")


def check_obstructions(obstructions, pins, outline, report):
    failures = []
    pieces = slices(outline)
    total = sum(area(piece) for piece in pieces)
    opened = {}
    for layer in BLOCK_LAYERS:
        boxes = [box for name, box in obstructions if name == layer]
        windows = [(box[0] - PIN_OPENING_REACH, box[1] - PIN_OPENING_REACH,
                    box[2] + PIN_OPENING_REACH, box[3] + PIN_OPENING_REACH)
                   for name, pin in pins.items() if name not in SUPPLY_NETS
                   for shape_layer, box in pin["shapes"] if shape_layer == layer]

        def clipped(group):
            return [(max(box[0], piece[0]), max(box[1], piece[1]), min(box[2], piece[2]), min(box[3], piece[3]))
                    for box in group for piece in pieces if overlap(box, piece) > 0]

        covered = union_area(clipped(boxes))
        if abs(union_area(clipped(boxes) + clipped(windows)) - total) > 1.0:
            failures.append(f"{layer} is obstructed over {covered:.0f} um2 of the L's {total:.0f} um2, "
                            f"and not only within {PIN_OPENING_REACH} um of its signal pins")
        elif total - covered > 1e-3:
            opened[layer] = total - covered
    openings = ", ".join(f"{layer} {value:.0f} um2" for layer, value in opened.items())
    report.check("obstructions", failures, f"{', '.join(BLOCK_LAYERS)} obstructed over the whole L"
                 + (f", open only at signal pins ({openings})" if openings else ""))


def pin_edge(box, width, height, notch):
    if box[0] <= EDGE_TOLERANCE:
        return "west"
    if box[2] >= width - EDGE_TOLERANCE:
        return "east"
    if abs(box[2] - notch[0]) <= EDGE_TOLERANCE and box[1] >= notch[1] - EDGE_TOLERANCE:
        return "notch_west"
    if abs(box[3] - notch[1]) <= EDGE_TOLERANCE and box[0] >= notch[0] - EDGE_TOLERANCE:
        return "notch_south"
    if box[1] <= EDGE_TOLERANCE:
        return "south"
    if box[3] >= height - EDGE_TOLERANCE:
        return "north"
    return "inside"


def check_pins(pins, def_pins, outline, notch, clock_entry_y, report):
    failures = []
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)

    signal = {name: pin for name, pin in pins.items() if name not in SUPPLY_NETS}
    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    if missing:
        failures.append(f"{len(missing)} pins of the DEF are not in the abstract, first {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} pins of the abstract are not in the DEF, first {extra[0]}")
    for name in sorted(set(pins) & set(def_pins)):
        ours = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in pins[name]["shapes"])
        theirs = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in def_pins[name])
        if ours != theirs:
            failures.append(f"pin {name}: the abstract's shapes {ours[:2]} differ from the DEF's {theirs[:2]}")

    for name in SUPPLY_NETS:
        layers = {layer for layer, _ in pins.get(name, {"shapes": []})["shapes"]}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} on {sorted(layers) or 'no layer'}, expected {SUPPLY_LAYER}")

    members = {group: [] for group, _, _ in GROUPS}
    for name, pin in sorted(signal.items()):
        base = name.split("[")[0]
        group = next((group for group, pattern, _ in GROUPS if re.fullmatch(pattern, base)), None)
        if group is None:
            failures.append(f"pin {name} belongs to no port group")
            continue
        if len(pin["shapes"]) != 1:
            failures.append(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
            continue
        layer, box = pin["shapes"][0]
        members[group].append((name, layer, box, pin_edge(box, width, height, notch)))

    for group, _, edge in GROUPS:
        if not members[group]:
            failures.append(f"group {group} ({edge}) has no pins")

    ingest_low = min((centre(box)[1] for _, _, box, _ in members["ingest"]), default=0.0)
    carrier_a = [centre(box)[1] for name, _, box, _ in members["modulator"] if re.fullmatch(CARRIER_A, name.split("[")[0])]
    carrier_b = [centre(box)[1] for name, _, box, _ in members["modulator"] if re.fullmatch(CARRIER_B, name.split("[")[0])]
    pairs_gap = (max(carrier_a, default=0.0), min(carrier_b, default=0.0))

    placed = []
    for group, _, edge in GROUPS:
        for name, layer, box, side in members[group]:
            x, y = centre(box)
            if group == "ingest":
                good = side == "west" and y >= height / 2
            elif group == "mem_clock":
                good = side == "west" and abs(y - clock_entry_y) <= CLOCK_ENTRY_REACH
            elif group == "test":
                good = side == "west" and y < ingest_low
            elif group == "bus":
                reach = max(abs(x - notch[0]), abs(y - notch[1]))
                good = side in ("notch_west", "notch_south") and reach <= INNER_CORNER_REACH
            elif group == "modulator":
                good = side == "east" and y < notch[1]
            else:
                good = side == "east" and pairs_gap[0] < y < pairs_gap[1]
            if not good:
                failures.append(f"pin {name} ({group}) at ({x:.2f}, {y:.2f}) on the {side} edge is not {edge}")
            wanted = NOTCH_SOUTH_PIN_LAYER if side == "notch_south" else OUTER_PIN_LAYER
            if layer != wanted:
                failures.append(f"pin {name} on the {side} edge is on {layer}, expected {wanted}")
            placed.append(group)
    counts = ", ".join(f"{group} {placed.count(group)}" for group, _, _ in GROUPS)
    report.check("pins", failures, f"{len(signal)} signal pins on their edges ({counts}), shapes as in the DEF")


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--listing", required=True, help="abstract.txt of lef_readback.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="flow settings whose die_outline and notch_box the DEF must match")
    parser.add_argument("--clock-entry-y", type=float,
                        help="height of the west clock group in um, by default that of the settings, "
                             "or the specification's 1,500 without them")
    args = parser.parse_args()

    try:
        macro, pins, obstructions = read_listing(args.listing)
        outline, def_pins = read_def_pins(args.def_file)
        notch = notch_of(outline)
        settings = read_settings(args.settings) if args.settings else None
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL lef_readback: {error}")
        return 1
    clock_entry_y = args.clock_entry_y
    if clock_entry_y is None:
        clock_entry_y = settings[2] if settings and settings[2] is not None else CLOCK_ENTRY_Y

    report = Report()
    check_outline(macro, obstructions, outline, notch, settings, report)
    check_notch(pins, obstructions, notch, report)
    check_chip_layers(pins, obstructions, report)
    check_obstructions(obstructions, pins, outline, report)
    check_pins(pins, def_pins, outline, notch, clock_entry_y, report)

    failed = 0
    for name, failures, passed in report.results:
        if failures:
            failed += 1
            for failure in failures:
                print(f"FAIL {name}: {failure}")
        else:
            print(f"PASS {name}: {passed}")
    print(f"lef_readback: {len(report.results) - failed} passed, {failed} failed, {args.listing}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
