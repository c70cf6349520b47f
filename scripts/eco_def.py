#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_def.py : connection edits of a metal-only ECO on a DEF
# ---------------------------------------------------------------
"""Pin moves of a metal-only ECO, applied to a routed DEF.

  patch    moves each pin of the edit list to its new net, and writes the
           patched DEF and a scratch DEF in which only the new connections
           are left to route
  splice   adds the wires that the router gave the new connections to the
           patched DEF
  scratch-drc  judges the router's markers of the scratch routing
  compare  lists what differs between two DEF files: cells, pins, special
           nets, and each net whose pins or wires changed, with the layers

The edit list has one move a line: instance, pin, old net, new net. An old
net of "-" names a pin on no net, such as a spare cell's open output; where
its new net is not in the layout, that line starts the net, and later lines
may move pins onto it. A spare input leaves its tie net as any pin leaves
its old net.
"""

import argparse
import math
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N", "S", "FN", "FS"}
HELD_SUFFIX = "_eco_held"


# ===============================================================
# Technology and cells
# ===============================================================

class Library:
    """Pin shapes of the cells and the layers of each via, from LEF files."""

    def __init__(self, lef_paths):
        self.units = 1000
        self.sizes = {}
        self.pins = {}
        self.via_layers = {}
        self.via_rects = {}
        self.widths = {}
        self.layer_order = []
        self.directions = {}
        self.areas = {}
        for path in lef_paths:
            self.read(Path(path))

    def read(self, path):
        macro = via = pin = layer = tech_layer = None
        in_port = False
        for raw in path.read_text(errors="replace").splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO":
                macro = words[1]
            elif key == "VIA" and macro is None:
                via = words[1]
                self.via_layers[via] = []
            elif key == "LAYER" and len(words) >= 2 and via is None and macro is None:
                tech_layer = words[1]
            elif key == "TYPE" and tech_layer is not None and words[1] in ("ROUTING", "CUT"):
                if tech_layer not in self.layer_order:
                    self.layer_order.append(tech_layer)
            elif key == "WIDTH" and tech_layer is not None and tech_layer not in self.widths:
                self.widths[tech_layer] = round(float(words[1]) * self.units)
            elif key == "AREA" and tech_layer is not None and len(words) == 2:
                self.areas[tech_layer] = float(words[1])
            elif key == "END" and tech_layer is not None and len(words) >= 2 and words[1] == tech_layer:
                tech_layer = None
            elif key == "END" and len(words) >= 2:
                if via is not None and words[1] == via:
                    via = None
                elif pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro:
                    macro = None
            elif key == "END" and in_port:
                in_port = False
            elif via is not None and key == "LAYER":
                self.via_layers[via].append(words[1])
            elif via is not None and key == "RECT":
                box = [round(float(value) * self.units) for value in words[1:5]]
                self.via_rects.setdefault(via, []).append((self.via_layers[via][-1], box))
            elif macro is not None:
                if key == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                elif pin is not None and key == "DIRECTION" and not in_port:
                    self.directions[(macro, pin)] = words[1].upper()
                elif pin is not None and key == "PORT":
                    in_port = True
                elif in_port and key == "LAYER":
                    layer = words[1]
                elif in_port and key == "RECT":
                    box = [float(value) for value in words[1:5]]
                    self.pins.setdefault((macro, pin), []).append((layer, box))


def placed_shapes(library, master, pin, location, orientation):
    """Pin shapes of a placed cell in DEF units, as (layer, x0, y0, x1, y1)."""
    if orientation not in ORIENTATIONS:
        sys.exit(f"eco_def.py: orientation {orientation} of a {master} is not handled")
    width, height = library.sizes[master]
    units = library.units
    shapes = []
    for layer, (x0, y0, x1, y1) in library.pins.get((master, pin), []):
        if orientation in ("S", "FN"):
            x0, x1 = width - x1, width - x0
        if orientation in ("S", "FS"):
            y0, y1 = height - y1, height - y0
        shapes.append((layer, location[0] + round(x0 * units), location[1] + round(y0 * units),
                       location[0] + round(x1 * units), location[1] + round(y1 * units)))
    if not shapes:
        sys.exit(f"eco_def.py: {master} has no pin {pin}")
    return shapes


# ===============================================================
# DEF
# ===============================================================

class Def:
    """A DEF split into the text before NETS, one entry per net, and the rest."""

    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        start = re.search(r"^NETS \d+ ;\n", text, re.M)
        end = re.search(r"^END NETS\n", text, re.M)
        if not start or not end:
            sys.exit(f"eco_def.py: {path} has no NETS section")
        self.head = text[:start.start()]
        self.tail = text[end.end():]
        self.order = []
        self.nets = {}
        self.ports = []
        body = text[start.end():end.start()]
        for entry in re.split(r"(?m)^(?=\s*- )", body):
            if not entry.strip():
                continue
            name = entry.split()[1]
            self.order.append(name)
            self.nets[name] = entry
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", self.head, re.M | re.S)
        if section:
            for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                self.components[match.group(1)] = (match.group(2), placed)

    def text(self):
        nets = "".join(self.nets[name] for name in self.order)
        head = self.head
        if self.ports:
            section = re.search(r"^PINS (\d+) ;\n", head, re.M)
            end = head.index("END PINS\n", section.end())
            head = (head[:section.start()] + f"PINS {int(section.group(1)) + len(self.ports)} ;\n"
                    + head[section.end():end] + "".join(self.ports) + head[end:])
        return f"{head}NETS {len(self.order)} ;\n{nets}END NETS\n{self.tail}"

    def write(self, path):
        Path(path).write_text(self.text())

    def cell(self, instance):
        if instance not in self.components:
            sys.exit(f"eco_def.py: no component {instance}")
        master, placed = self.components[instance]
        if not placed:
            sys.exit(f"eco_def.py: {instance} is not placed")
        return master, (int(placed.group(1)), int(placed.group(2))), placed.group(3)


def split_entry(entry):
    """Header (name and pins), attributes and routing statements of a net."""
    body = entry.strip()
    if not body.endswith(";"):
        sys.exit(f"eco_def.py: unterminated net entry {body[:60]}")
    body = body[:-1].rstrip()
    routed = re.search(r"\+\s+ROUTED\b", body)
    wiring = []
    if routed:
        wiring = [statement.strip() for statement in re.split(r"\bNEW\b", body[routed.end():])]
        body = body[:routed.start()].rstrip()
    first_attribute = re.search(r"\s\+\s", " " + body)
    header = body if not first_attribute else body[:first_attribute.start()]
    attributes = "" if not first_attribute else body[first_attribute.start():].strip()
    return header.strip(), attributes, [statement for statement in wiring if statement]


def join_entry(header, attributes, wiring):
    lines = [f"    {header}" + (f" {attributes}" if attributes else "")]
    for index, statement in enumerate(wiring):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {statement}")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def pins_of(header):
    return PIN.findall(header)


def with_pins(header, pins):
    name = header.split()[1]
    return f"- {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)


PATH_STATEMENT = re.compile(r"^(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)$")
VIA_STATEMENT = re.compile(r"^(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$")


def vias_on(wiring, library, shapes):
    """Indexes of via statements whose bottom layer is a pin layer, at a point inside a pin shape."""
    found = []
    for index, statement in enumerate(wiring):
        match = VIA_STATEMENT.match(statement)
        if not match or match.group(4) not in library.via_layers:
            continue
        layer, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        for shape_layer, x0, y0, x1, y1 in shapes:
            if shape_layer == layer and x0 <= x <= x1 and y0 <= y <= y1:
                found.append(index)
                break
    return found


def top_pad(statement, library):
    """The upper metal of a via statement, as a patch of the same shape."""
    match = VIA_STATEMENT.match(statement)
    via = match.group(4)
    top = library.via_layers[via][-1]
    boxes = [box for layer, box in library.via_rects[via] if layer == top]
    return [f"{top} ( {match.group(2)} {match.group(3)} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )" for box in boxes]


# ===============================================================
# Wire graph of one net
# ===============================================================

TOKEN = re.compile(r"\(([^)]*)\)|(\S+)")


class Element:
    """One routing statement: a path on a layer, a via, or a patch."""

    def __init__(self, statement, library):
        self.statement = statement
        raw = TOKEN.findall(statement)
        self.layer = raw[0][1]
        self.points, self.via, self.rect = [], None, None
        previous = None
        index = 1
        while index < len(raw):
            group, word = raw[index]
            if group:
                values = group.split()
                if previous == "RECT":
                    self.rect = [int(value) for value in values]
                else:
                    last = self.points[-1] if self.points else (0, 0)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    self.points.append((x, y))
            elif word in library.via_layers:
                self.via = word
            elif word == "MASK":
                index += 1
            elif word != "RECT":
                raise ValueError(f"unparsed routing statement: {statement}")
            previous = word
            index += 1
        if not self.points:
            raise ValueError(f"routing statement without a point: {statement}")
        if self.via:
            self.via_layers = (library.via_layers[self.via][0], library.via_layers[self.via][-1])
        if self.rect:
            x, y = self.points[0]
            self.box = (x + self.rect[0], y + self.rect[1], x + self.rect[2], y + self.rect[3])

    def terminals(self):
        """The places where the statement meets other wiring or a pin."""
        if self.rect:
            return [(self.layer, *self.points[0])]
        ends = [(self.layer, *self.points[0])]
        if self.via:
            ends.append((self.via_layers[1], *self.points[-1]))
        if len(self.points) > 1 and not self.via:
            ends.append((self.layer, *self.points[-1]))
        return ends

    def touches(self, layer, x, y):
        if self.rect:
            return layer == self.layer and self.box[0] <= x <= self.box[2] and self.box[1] <= y <= self.box[3]
        if layer == self.layer:
            for (x0, y0), (x1, y1) in zip(self.points, self.points[1:]):
                if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
                    return True
            if len(self.points) == 1 and self.points[0] == (x, y):
                return True
        if self.via and (x, y) == self.points[-1] and layer in self.via_layers:
            return True
        return False


JOIN_LENGTH = 50.0
UPPER_LAYERS = ("Metal4", "Metal5")


def nearest_upper_wire(wiring, library, centre):
    """The point of the net's Metal4 or Metal5 paths nearest to a place, on the track grid."""
    best = None
    for statement in wiring:
        element = Element(statement, library)
        if element.layer not in UPPER_LAYERS or element.rect or len(element.points) < 2:
            continue
        for (x0, y0), (x1, y1) in zip(element.points, element.points[1:]):
            x = min(max(centre[0], min(x0, x1)), max(x0, x1))
            y = min(max(centre[1], min(y0, y1)), max(y0, y1))
            # A point on the wire, at a whole track of the wire's direction
            if x0 == x1:
                y = min(max(round(y / 420) * 420, min(y0, y1)), max(y0, y1))
            else:
                x = min(max(round(x / 480) * 480, min(x0, x1)), max(x0, x1))
            cost = abs(x - centre[0]) + abs(y - centre[1])
            if best is None or cost < best[0]:
                best = (cost, element.layer, int(x), int(y))
    return None if best is None else best[1:]


def trim(wiring, pin_shapes, library):
    """Removes the statements that lead to no pin and no other wire, repeatedly."""
    elements = [Element(statement, library) for statement in wiring]
    removed = []
    stubs = set()
    changed = True
    while changed:
        changed = False
        for element in list(elements):
            if element in stubs:
                continue
            others = [other for other in elements if other is not element]
            attached = 0
            for layer, x, y in element.terminals():
                on_pin = any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                             for shape in pin_shapes)
                # A patch on a via's own point belongs to that via.
                touching = [other for other in others if other.touches(layer, x, y)
                            and not (element.via and other.rect and other.points[0] == element.points[-1])]
                if on_pin or touching:
                    attached += 1
                else:
                    loose = (x, y)
            if attached < min(2, len(element.terminals())) or (len(element.terminals()) == 1 and not attached):
                shorter = shortened(element, others, loose, library) if attached == 1 else None
                stub = None if shorter is not None or attached != 1 else area_stub(element, others, loose, library)
                if stub is element:
                    stubs.add(element)
                    continue
                elements.remove(element)
                removed.append(element.statement)
                for kept in (shorter, stub):
                    if kept is not None:
                        elements.append(kept)
                        if kept is stub:
                            stubs.add(stub)
                changed = True
    return [element.statement for element in elements], removed


def area_stub(element, others, loose, library):
    """The start of a wire that alone gives a via stack its metal area.

    A via stack that passes through a layer, and whose wire on that layer is
    cut away, keeps only the vias' pads there, which are below the layer's
    minimum area, so a stub of the wire stays (the whole wire where it is
    shorter).
    """
    if element.via or element.rect or len(element.points) != 2 or not PATH_STATEMENT.match(element.statement):
        return None
    if element.layer not in library.areas or element.layer not in library.widths:
        return None
    (x0, y0), (x1, y1) = element.points
    start = (x1, y1) if loose == (x0, y0) else (x0, y0)
    joined = [other for other in others if other.touches(element.layer, *start)]
    if not joined or any(not other.via for other in joined):
        return None
    if not ({other.via_layers.index(element.layer) for other in joined if element.layer in other.via_layers} >= {0, 1}):
        return None
    length = math.ceil(library.areas[element.layer] * library.units ** 2 / library.widths[element.layer] / 10) * 10
    if abs(x1 - x0) + abs(y1 - y0) <= length:
        return element
    step = (0 if loose[0] == start[0] else length * (1 if loose[0] > start[0] else -1),
            0 if loose[1] == start[1] else length * (1 if loose[1] > start[1] else -1))
    end = (f"{start[0] + step[0]}" if step[0] else "*", f"{start[1] + step[1]}" if step[1] else "*")
    return Element(f"{element.layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )", library)


def shortened(element, others, loose, library):
    """A straight wire cut back from its loose end to the last wire joined to it.

    Other wires that join a straight wire part way along stay joined, so only
    the piece beyond them leads nowhere.
    """
    if element.via or element.rect or len(element.points) != 2 or not PATH_STATEMENT.match(element.statement):
        return None
    (x0, y0), (x1, y1) = element.points
    kept_end = (x1, y1) if loose == (x0, y0) else (x0, y0)
    joins = []
    for other in others:
        for layer, x, y in other.terminals():
            inside = min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)
            if layer == element.layer and inside and (x, y) not in ((x0, y0), (x1, y1)):
                joins.append((abs(x - loose[0]) + abs(y - loose[1]), x, y))
    if not joins:
        return None
    _, x, y = min(joins)
    end = (f"{x}" if x != kept_end[0] else "*", f"{y}" if y != kept_end[1] else "*")
    return Element(f"{element.layer} ( {kept_end[0]} {kept_end[1]} ) ( {end[0]} {end[1]} )", library)


def pin_shapes_of(design, library, pins):
    shapes = []
    for instance, pin in pins:
        if instance == "PIN":
            sys.exit(f"eco_def.py: a net with a port is not trimmed ({pin})")
        master, location, orientation = design.cell(instance)
        shapes.extend(placed_shapes(library, master, pin, location, orientation))
    return shapes


OPEN = "-"
SPARE = re.compile(r"^spare_\d\d_")


def def_name(name):
    """A name as the DEF spells it, with its brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_edits(path):
    edits = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) == 5 and words[3] == "->":
            del words[3]
        if len(words) != 4:
            sys.exit(f"eco_def.py: {path}:{number}: expected instance, pin, old net and new net")
        if words[3] == OPEN:
            sys.exit(f"eco_def.py: {path}:{number}: a pin can only leave a net by moving to another")
        edits.append(tuple(def_name(word) for word in words))
    if not edits:
        sys.exit(f"eco_def.py: {path} holds no edit")
    return edits


def started_nets(edits, existing):
    """Nets that the edits start at a pin on no net, in order."""
    started = []
    for _, _, old, new in edits:
        if old == OPEN and new not in existing and new not in started:
            started.append(new)
    return started


def pin_centre(design, library, instance, pin):
    master, location, orientation = design.cell(instance)
    shape = placed_shapes(library, master, pin, location, orientation)[0]
    return (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2


def spare_report(design, library, edits):
    """Each spare cell of the edits, its nets and its farthest pin (dx+dy)."""
    net_of = {}
    for name, entry in design.nets.items():
        for pin in pins_of(split_entry(entry)[0]):
            net_of[pin] = name
    spares = []
    for instance, _, _, _ in edits:
        if SPARE.match(instance) and instance not in spares:
            spares.append(instance)
    for instance in spares:
        master = design.cell(instance)[0]
        joined = []
        farthest = (0.0, None)
        for (macro, pin), _ in sorted(library.pins.items()):
            if macro != master or (instance, pin) not in net_of:
                continue
            net = net_of[(instance, pin)]
            joined.append(f"{pin} {net}")
            x, y = pin_centre(design, library, instance, pin)
            for other, other_pin in pins_of(split_entry(design.nets[net])[0]):
                if other in ("PIN", instance) or re.match(r"^spare_\d\d_tie", other):
                    continue
                ox, oy = pin_centre(design, library, other, other_pin)
                distance = (abs(ox - x) + abs(oy - y)) / library.units
                if distance > farthest[0]:
                    farthest = (distance, f"{other} {other_pin}")
        x, y = design.cell(instance)[1]
        print(f"eco_def.py: spare {instance} {master} at ({x / library.units:.2f}, {y / library.units:.2f}): "
              f"{', '.join(joined)}; farthest pin {farthest[1]} at {farthest[0]:.1f} um (dx+dy)")
    print(f"eco_def.py: {len(spares)} spare cells used")


# ===============================================================
# patch
# ===============================================================

def patch(arguments):
    library = Library(arguments.lef)
    design = Def(arguments.input)
    added = {}

    edits = read_edits(arguments.edits)
    started = started_nets(edits, design.nets)
    on_nets = {pin for entry in design.nets.values() for pin in pins_of(split_entry(entry)[0])}

    for instance, pin, old, new in edits:
        for net in (old, new):
            if net != OPEN and net not in design.nets and net not in started:
                sys.exit(f"eco_def.py: no net {net}")
        master, location, orientation = design.cell(instance)
        shapes = placed_shapes(library, master, pin, location, orientation)

        # A pin on no net joins its new net alone. The first such pin of a
        # net that the layout lacks starts that net.
        if old == OPEN:
            if (instance, pin) in on_nets:
                sys.exit(f"eco_def.py: {instance} {pin} is on a net, not open")
            if new not in design.nets:
                design.nets[new] = join_entry(f"- {new}", "+ USE SIGNAL", [])
                design.order.append(new)
                print(f"eco_def.py: {new} started at {instance} {pin}")
            header, attributes, wiring = split_entry(design.nets[new])
            added.setdefault(new, []).append((instance, pin, shapes))
            design.nets[new] = join_entry(with_pins(header, pins_of(header) + [(instance, pin)]), attributes, wiring)
            on_nets.add((instance, pin))
            print(f"eco_def.py: {instance} {pin} joined {new}")
            continue
        if new not in design.nets:
            sys.exit(f"eco_def.py: {new} is started by no earlier line")

        # Old net: the pin leaves, and so does each via down onto it, with
        # every wire that then leads nowhere. Where the net goes on past the
        # via, its upper metal stays, so that the mask of that layer holds.
        header, attributes, wiring = split_entry(design.nets[old])
        pins = pins_of(header)
        if (instance, pin) not in pins:
            sys.exit(f"eco_def.py: {instance} {pin} is not on {old}")
        pins.remove((instance, pin))
        dropped = vias_on(wiring, library, shapes)
        if not dropped:
            sys.exit(f"eco_def.py: no via of {old} lands on {instance} {pin}; the edit needs a wire cut")
        vias = [wiring[index] for index in dropped]
        for statement in vias:
            print(f"eco_def.py: {old}: removed {statement} on {instance} {pin}")
        wiring = [statement for index, statement in enumerate(wiring) if index not in dropped]
        before = set(wiring)
        wiring, trimmed = trim(wiring, pin_shapes_of(design, library, pins), library)
        for statement in trimmed:
            print(f"eco_def.py: {old}: removed {statement}, which led to {instance} {pin} alone")
        for statement in wiring:
            if statement not in before:
                print(f"eco_def.py: {old}: kept {statement}, the part of the cut wire that stays")
        elements = [Element(statement, library) for statement in wiring]
        for statement in vias:
            via = Element(statement, library)
            top = via.terminals()[-1]
            if any(element.touches(*top) for element in elements):
                pads = top_pad(statement, library)
                wiring.extend(pads)
                for pad in pads:
                    print(f"eco_def.py: {old}: kept {pad}, the upper metal of the via")
        design.nets[old] = join_entry(with_pins(header, pins), attributes, wiring)

        # New net: the pin joins it.
        header, attributes, wiring = split_entry(design.nets[new])
        pins = pins_of(header)
        added.setdefault(new, []).append((instance, pin, shapes))
        design.nets[new] = join_entry(with_pins(header, pins + [(instance, pin)]), attributes, wiring)
        print(f"eco_def.py: {instance} {pin} moved from {old} to {new}")

    # Drivers of the new and touched nets
    touched = started + [net for edit in edits for net in edit[2:] if net != OPEN and net not in started]
    for net in dict.fromkeys(touched):
        pins = pins_of(split_entry(design.nets[net])[0])
        drivers = [entry for entry in pins if entry[0] != "PIN"
                   and library.directions.get((design.cell(entry[0])[0], entry[1])) == "OUTPUT"]
        if len(drivers) > 1 or (net in started and len(drivers) != 1):
            sys.exit(f"eco_def.py: {net} has {len(drivers)} drivers: "
                     + ", ".join(" ".join(entry) for entry in drivers))
    spare_report(design, library, edits)

    design.write(arguments.output)

    # Scratch: each new connection runs from the new pins to the nearest old
    # pin of its net. The rest of the net keeps its wires under a held name,
    # with the vias onto that pin cut out, so that the router may reach the
    # pin where the old via stood.
    scratch = Def(arguments.output)
    anchors = {}
    for net, new_pins in added.items():
        header, attributes, wiring = split_entry(scratch.nets[net])
        new_names = [(instance, pin) for instance, pin, _ in new_pins]

        # A new net is routed whole, from its driver.
        if net in started:
            driver = next(entry for entry in new_names
                          if library.directions.get((scratch.cell(entry[0])[0], entry[1])) == "OUTPUT")
            x, y = pin_centre(scratch, library, *driver)
            length = max((abs(pin_centre(scratch, library, *entry)[0] - x)
                          + abs(pin_centre(scratch, library, *entry)[1] - y)) / library.units
                         for entry in new_names)
            anchors[net] = (driver, length, "upper" if length > JOIN_LENGTH else "all")
            print(f"eco_def.py: scratch {net}: {len(new_names)} pins from {' '.join(driver)}, "
                  f"farthest {length:.1f} um, on {anchors[net][2]} layers")
            continue
        old_pins = [entry for entry in pins_of(header) if entry not in new_names and entry[0] != "PIN"]
        if not old_pins:
            sys.exit(f"eco_def.py: {net} has no cell pin to join")
        centre = [sum((shape[1] + shape[3]) / 2 for _, _, shapes in new_pins for shape in shapes[:1]) / len(new_pins),
                  sum((shape[2] + shape[4]) / 2 for _, _, shapes in new_pins for shape in shapes[:1]) / len(new_pins)]

        def distance(entry):
            master, location, orientation = scratch.cell(entry[0])
            shape = placed_shapes(library, master, entry[1], location, orientation)[0]
            return abs((shape[1] + shape[3]) / 2 - centre[0]) + abs((shape[2] + shape[4]) / 2 - centre[1])

        anchor = min(old_pins, key=distance)
        length = distance(anchor) / library.units

        # A long connection ends on the nearest upper-metal wire of its net
        # rather than on a pin, so that it meets the net where it is made
        # last. A port of the scratch layout stands there, on the wire.
        point = nearest_upper_wire(wiring, library, centre) if length > JOIN_LENGTH else None
        if length > JOIN_LENGTH and point is None:
            print(f"eco_def.py: {net} has no wire on {' or '.join(UPPER_LAYERS)}, so its {length:.1f} um "
                  f"connection runs to its nearest pin on every layer")
        if point is not None:
            layer, x, y = point
            port = f"eco_join_{len(anchors)}"
            scratch.ports.append(f"    - {port} + NET {net} + DIRECTION INPUT + USE SIGNAL\n"
                                 f"      + PORT\n        + LAYER {layer} ( -100 -100 ) ( 100 100 )\n"
                                 f"        + FIXED ( {x} {y} ) N ;\n")
            scratch.nets[net] = join_entry(with_pins(header, new_names + [("PIN", port)]), attributes, [])
            held_pins = [entry for entry in pins_of(header) if entry not in new_names]
            held = f"{net}{HELD_SUFFIX}"
            scratch.nets[held] = join_entry(f"- {held} " + " ".join(f"( {i} {p} )" for i, p in held_pins),
                                            attributes, wiring)
            scratch.order.insert(scratch.order.index(net) + 1, held)
            anchors[net] = (("PIN", port), length, "upper")
            print(f"eco_def.py: scratch {net}: {', '.join(' '.join(entry) for entry in new_names)} "
                  f"to its {layer} wire at ({x / library.units}, {y / library.units})")
            continue

        master, location, orientation = scratch.cell(anchor[0])
        anchor_vias = vias_on(wiring, library, placed_shapes(library, master, anchor[1], location, orientation))
        held_wiring = [statement for index, statement in enumerate(wiring) if index not in anchor_vias]
        held_pins = [entry for entry in pins_of(header) if entry not in new_names and entry != anchor]
        held = f"{net}{HELD_SUFFIX}"
        scratch.nets[net] = join_entry(with_pins(header, new_names + [anchor]), attributes, [])
        scratch.nets[held] = join_entry(f"- {held} " + " ".join(f"( {i} {p} )" for i, p in held_pins),
                                        attributes, held_wiring)
        scratch.order.insert(scratch.order.index(net) + 1, held)
        anchors[net] = (anchor, distance(anchor) / library.units, "all")
        print(f"eco_def.py: scratch {net}: {', '.join(' '.join(entry) for entry in new_names)} to {' '.join(anchor)}")
    scratch.write(arguments.scratch)
    Path(arguments.routed_list).write_text("".join(f"{net} {anchor[0]} {anchor[1]} {length:.1f} {layers}\n"
                                                   for net, (anchor, length, layers) in anchors.items()))


# ===============================================================
# splice
# ===============================================================

def splice(arguments):
    library = Library(arguments.lef)
    design = Def(arguments.patched)
    routed = Def(arguments.routed)
    joins = []
    for line in Path(arguments.nets).read_text().splitlines():
        net, instance, pin = line.split()[:3]
        routed_header, _, new_wiring = split_entry(routed.nets[net])
        routed_header = " ".join(f"( {i} {p} )" for i, p in pins_of(routed_header) if i != "PIN")
        if not new_wiring:
            sys.exit(f"eco_def.py: the router left {net} without wires")
        header, attributes, wiring = split_entry(design.nets[net])

        # Where the new wire has a via of its own onto the old pin that it
        # joins, that via replaces the old one, whose upper metal stays and
        # overlaps the new via's, since two cuts side by side break the cut
        # spacing.
        shapes = []
        if instance != "PIN":
            master, location, orientation = design.cell(instance)
            shapes = placed_shapes(library, master, pin, location, orientation)
        if shapes and vias_on(new_wiring, library, shapes):
            replaced = vias_on(wiring, library, shapes)
            for index in replaced:
                print(f"eco_def.py: {net}: replaced {wiring[index]} on {instance} {pin} by the new wire's via")
            kept = [statement for index, statement in enumerate(wiring) if index not in replaced]
            for index in replaced:
                kept.extend(top_pad(wiring[index], library))
            wiring = kept
        # The router can leave a via stack that leads nowhere. It goes, with
        # any other wire that ends nowhere.
        wiring, trimmed = trim(wiring + new_wiring, pin_shapes_of(design, library, pins_of(header)), library)
        for statement in trimmed:
            if statement not in new_wiring:
                sys.exit(f"eco_def.py: {net}: the old wire {statement} would be cut")
            print(f"eco_def.py: {net}: dropped {statement} of the router, which leads nowhere")
        design.nets[net] = join_entry(header, attributes, wiring)
        for statement in new_wiring:
            if statement not in trimmed:
                print(f"eco_def.py: {net}: added {statement}")

        # A connection between pins of one cell, made by wires on one layer
        # alone, is a join that the wiring check reports as a tie.
        pins = pins_of(routed_header)
        layers = {statement.split()[0] for statement in new_wiring}
        paths = [PATH_STATEMENT.match(statement) for statement in new_wiring]
        if len({instance for instance, _ in pins}) == 1 and len(layers) == 1 and all(paths):
            layer = layers.pop()
            half = library.widths[layer] / 2
            xs = [int(p.group(2)) for p in paths] + [int(p.group(4)) for p in paths if p.group(4) != "*"]
            ys = [int(p.group(3)) for p in paths] + [int(p.group(5)) for p in paths if p.group(5) != "*"]
            box = [(min(xs) - half) / 1000, (min(ys) - half) / 1000, (max(xs) + half) / 1000, (max(ys) + half) / 1000]
            joins.append(f"join {net} {layer} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} "
                         + " ".join(f"{instance}/{pin}" for instance, pin in pins))
    design.write(arguments.output)
    Path(arguments.joins).write_text("".join(f"{line}\n" for line in joins))
    for line in joins:
        print(f"eco_def.py: {line}")


# ===============================================================
# scratch-drc
# ===============================================================

def scratch_drc(arguments):
    """Fails on every router marker but those between a net and its held wires."""
    text = Path(arguments.report).read_text()
    markers = re.findall(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = (.*)", text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"eco_def.py: {arguments.report}: unparsed marker")
    failures = 0
    for kind, sources, box in markers:
        nets = {source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")}
        others = [source for source in sources.split() if not source.startswith("net:")]
        names = {name[:-len(HELD_SUFFIX)] if name.endswith(HELD_SUFFIX) else name for name in nets}
        if len(names) == 1 and len(nets) == 2 and not others:
            print(f"eco_def.py: {kind} between {' and '.join(sorted(nets))} at {box}: one net in the layout")
        elif len(nets) == 1 and not others and next(iter(nets)).endswith(HELD_SUFFIX):
            print(f"eco_def.py: {kind} of {sources} at {box}: held wires without the via that the layout keeps")
        else:
            print(f"FAIL eco_def.py: {kind} of {sources} at {box}")
            failures += 1
    print(f"eco_def.py: {len(markers)} router markers, {failures} outside the held wires and their joins")
    if failures:
        sys.exit(1)


# ===============================================================
# compare
# ===============================================================

def statement_layers(statement, library):
    match = VIA_STATEMENT.match(statement)
    if match and match.group(4) in library.via_layers:
        return set(library.via_layers[match.group(4)])
    words = statement.split()
    layers = {words[0]}
    if words[-1] in library.via_layers:
        layers |= set(library.via_layers[words[-1]])
    return layers


def compare(arguments):
    library = Library(arguments.lef)
    base = Def(arguments.base)
    changed = Def(arguments.changed)
    failures = 0

    def section(text, name):
        match = re.search(rf"^{name} .*?^END {name}\n", text, re.M | re.S)
        return match.group(0) if match else ""

    for name in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "ROWS"):
        if name in ("DIEAREA", "ROWS"):
            base_lines = [line for line in base.head.splitlines() if line.startswith(name)]
            changed_lines = [line for line in changed.head.splitlines() if line.startswith(name)]
            same = base_lines == changed_lines
        else:
            same = section(base.head + base.tail, name) == section(changed.head + changed.tail, name)
        print(f"compare: {name:<12} {'same' if same else 'DIFFERS'}")
        failures += not same

    edits = read_edits(arguments.edits) if arguments.edits is not None else []
    started = started_nets(edits, base.nets)
    added = sorted(set(changed.nets) - set(base.nets))
    removed = sorted(set(base.nets) - set(changed.nets))
    for name in added:
        print(f"compare: net {name} added{'' if name in started else ', not started by the edits'}")
    for name in removed:
        print(f"compare: net {name} removed")
    for name in started:
        if name not in changed.nets:
            print(f"FAIL compare: {name} of the edits is not in the layout")
    failures += len([name for name in added if name not in started]) + len(removed)
    failures += len([name for name in started if name not in changed.nets])

    layers = set()
    touched = []
    for name in base.order + [name for name in started if name in changed.nets]:
        if name not in changed.nets or base.nets.get(name) == changed.nets[name]:
            continue
        base_header, _, base_wiring = split_entry(base.nets.get(name, f"- {name} ;"))
        header, _, wiring = split_entry(changed.nets[name])
        gone = sorted(set(pins_of(base_header)) - set(pins_of(header)))
        new = sorted(set(pins_of(header)) - set(pins_of(base_header)))
        wires_gone = [statement for statement in base_wiring if statement not in wiring]
        wires_new = [statement for statement in wiring if statement not in base_wiring]
        net_layers = set()
        for statement in wires_gone + wires_new:
            net_layers |= statement_layers(statement, library)
        layers |= net_layers
        touched.append(name)
        order = [layer for layer in library.layer_order if layer in net_layers]
        print(f"compare: net {name}: pins {'+' + ' +'.join(' '.join(p) for p in new) if new else ''}"
              f"{' -' + ' -'.join(' '.join(p) for p in gone) if gone else ''}, "
              f"{len(wires_gone)} statements removed, {len(wires_new)} added, layers {' '.join(order) or 'none'}")
        for statement in wires_gone:
            print(f"compare:   - {statement}")
        for statement in wires_new:
            print(f"compare:   + {statement}")
    order = [layer for layer in library.layer_order if layer in layers]
    new_nets = [name for name in touched if name not in base.nets]
    touched = [name for name in touched if name in base.nets]
    print(f"compare: {len(new_nets)} new nets: {' '.join(new_nets) or 'none'}")
    print(f"compare: {len(touched)} nets touched: {' '.join(touched)}")
    print(f"compare: layers of the changed wire statements: {' '.join(order) or 'none'}")
    if arguments.allow is not None:
        outside = [layer for layer in order if layer not in arguments.allow]
        if outside:
            print(f"FAIL compare: wires changed on {' '.join(outside)}, outside {' '.join(arguments.allow)}")
            failures += 1
    if arguments.edits is not None:
        expected = sorted({net for edit in edits for net in edit[2:] if net != OPEN and net not in started})
        if sorted(touched) != expected:
            print(f"FAIL compare: touched nets {' '.join(sorted(touched))}, expected {' '.join(expected)}")
            failures += 1

        # Pins of each net as the edits give them
        pins = {name: set(pins_of(split_entry(base.nets[name])[0])) for name in expected}
        pins.update({name: set() for name in started})
        for instance, pin, old, new in edits:
            if old != OPEN:
                pins[old].discard((instance, pin))
            pins[new].add((instance, pin))
        for name, wanted in sorted(pins.items()):
            if name not in changed.nets:
                continue
            found = set(pins_of(split_entry(changed.nets[name])[0]))
            if found != wanted:
                extra = " ".join(" ".join(entry) for entry in sorted(found - wanted))
                missing = " ".join(" ".join(entry) for entry in sorted(wanted - found))
                print(f"FAIL compare: pins of {name} differ from the edits (extra: {extra or 'none'}, "
                      f"missing: {missing or 'none'})")
                failures += 1
    if failures:
        print(f"FAIL compare: {failures} differences outside the edits")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("patch")
    command.add_argument("input")
    command.add_argument("--edits", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--scratch", required=True)
    command.add_argument("--routed-list", required=True)

    command = commands.add_parser("splice")
    command.add_argument("patched")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--joins", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--output", required=True)

    command = commands.add_parser("scratch-drc")
    command.add_argument("report")

    command = commands.add_parser("compare")
    command.add_argument("base")
    command.add_argument("changed")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--allow", nargs="*")
    command.add_argument("--edits")

    arguments = parser.parse_args()
    {"patch": patch, "splice": splice, "scratch-drc": scratch_drc, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
