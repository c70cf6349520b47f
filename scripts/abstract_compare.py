#!/usr/bin/env python3
# ---------------------------------------------------------------
# abstract_compare.py : outline and pins of two LEF abstracts
# ---------------------------------------------------------------

import argparse
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

LISTING_HEADER = "# Generated from the abstract of release"

TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"}
TOP_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_COMPARED = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ"}
MACRO_IGNORED = {"PROPERTY", "SOURCE", "FIXEDMASK"}
PIN_COMPARED = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN"}
PIN_IGNORED = {"TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
SHAPES = {"RECT", "POLYGON"}


class Unjudged(Exception):
    pass


# ===============================================================
# Canonical forms
# ===============================================================

def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unjudged(f"{where}: {text} is not a number")
    if not value.is_finite():
        raise Unjudged(f"{where}: {text} is not a number")
    return value


def written(value):
    text = f"{value.normalize():f}"
    return "0" if text in ("-0", "0") else text


# A RECT by its lower-left and upper-right corners, a POLYGON from its
# least vertex in the lesser of its two directions, each with its mask
def shape(tokens, where):
    kind, rest = tokens[0], list(tokens[1:])
    mask = []
    if rest[:1] == ["MASK"]:
        if len(rest) < 2:
            raise Unjudged(f"{where}: MASK without its number")
        mask, rest = rest[:2], rest[2:]
    values = [number(token, where) for token in rest]
    if kind == "RECT":
        if len(values) != 4:
            raise Unjudged(f"{where}: RECT needs four numbers")
        x1, y1, x2, y2 = values
        values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        return " ".join([kind] + mask + [written(value) for value in values])
    if len(values) < 6 or len(values) % 2:
        raise Unjudged(f"{where}: POLYGON needs three points or more")
    points = list(zip(values[0::2], values[1::2]))
    if points[0] == points[-1]:
        points.pop()
    candidates = []
    for order in (points, points[::-1]):
        for start in range(len(order)):
            candidates.append(tuple(order[start:] + order[:start]))
    least = min(candidates)
    return " ".join([kind] + mask + [written(value) for point in least for value in point])


# Numbers in their canonical form, names as they are
def token_text(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        return token
    return written(value) if value.is_finite() else token


def layer_spec(tokens, where):
    if len(tokens) < 2:
        raise Unjudged(f"{where}: LAYER without its name")
    return " ".join(token_text(token) for token in tokens[1:])


def statement_text(tokens, where):
    return " ".join(token_text(token) for token in tokens)


# ===============================================================
# LEF reader
# ===============================================================

def lef_tokens(path):
    tokens = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = []
        quoted = False
        for character in line:
            if character == '"':
                quoted = not quoted
            elif character == "#" and not quoted:
                break
            text.append(character)
        for token in shlex.split("".join(text).replace(";", " ; "), posix=False):
            tokens.append((token, line_number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.position = 0

    def where(self):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path}:{line}"

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise Unjudged(f"{self.path}: ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1][0]

    # Tokens up to the closing semicolon, which is dropped
    def statement(self):
        tokens = []
        while True:
            token = self.take()
            if token == ";":
                return tokens
            tokens.append(token)

    def closing(self, name):
        where = self.where()
        self.take()
        found = self.take()
        if found != name:
            raise Unjudged(f"{where}: END {found} where END {name} was expected")


# The records of an abstract, each a line of its listing
def read_lef(path):
    reader = Reader(path)
    records = []
    macros = 0
    while reader.peek() is not None:
        keyword = reader.peek()
        where = reader.where()
        if keyword == "MACRO":
            reader.take()
            records += read_macro(reader, reader.take())
            macros += 1
        elif keyword in TOP_BLOCKS:
            reader.take()
            while reader.peek() != "END":
                reader.statement()
            reader.closing(keyword)
        elif keyword in TOP_STATEMENTS:
            reader.statement()
        elif keyword == "END":
            reader.closing("LIBRARY")
            if reader.peek() is not None:
                raise Unjudged(f"{reader.where()}: {reader.peek()} after END LIBRARY")
        else:
            raise Unjudged(f"{where}: unparsed statement {keyword}")
    if not macros:
        raise Unjudged(f"{path}: no MACRO")
    return records


def read_macro(reader, macro):
    records = []
    pins = set()
    while True:
        keyword = reader.peek()
        where = reader.where()
        if keyword is None:
            raise Unjudged(f"{reader.path}: MACRO {macro} has no END")
        if keyword == "END":
            reader.closing(macro)
            return records
        if keyword == "PIN":
            reader.take()
            name = reader.take()
            if name in pins:
                raise Unjudged(f"{where}: PIN {name} given twice")
            pins.add(name)
            records += [f"{macro} PIN {name} {record}" for record in read_pin(reader, name)]
        elif keyword == "OBS":
            reader.take()
            records += [f"{macro} OUTLINE {record}" for record in read_obstruction(reader)]
        elif keyword in MACRO_COMPARED:
            records.append(f"{macro} {statement_text(reader.statement(), where)}")
        elif keyword in MACRO_IGNORED:
            reader.statement()
        else:
            raise Unjudged(f"{where}: unparsed statement {keyword} in MACRO {macro}")


def read_pin(reader, name):
    attributes = []
    ports = []
    while True:
        keyword = reader.peek()
        where = reader.where()
        if keyword is None:
            raise Unjudged(f"{reader.path}: PIN {name} has no END")
        if keyword == "END":
            reader.closing(name)
            break
        if keyword == "PORT":
            reader.take()
            ports.append(tuple(sorted(read_port(reader, name))))
        elif keyword in PIN_COMPARED:
            attributes.append(statement_text(reader.statement(), where))
        elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
            reader.statement()
        else:
            raise Unjudged(f"{where}: unparsed statement {keyword} in PIN {name}")
    records = [f"PORTS {len(ports)}"] + attributes
    for index, port in enumerate(sorted(ports), 1):
        records += [f"PORT {index} {item}" for item in port]
    return records


def read_port(reader, name):
    items = []
    layer = None
    while True:
        keyword = reader.peek()
        where = reader.where()
        if keyword is None:
            raise Unjudged(f"{reader.path}: a PORT of PIN {name} has no END")
        if keyword == "END":
            reader.take()
            if not items:
                raise Unjudged(f"{where}: a PORT of PIN {name} holds no shape")
            return items
        tokens = reader.statement()
        if keyword == "LAYER":
            layer = layer_spec(tokens, where)
        elif keyword in SHAPES:
            if layer is None:
                raise Unjudged(f"{where}: {keyword} of PIN {name} before any LAYER")
            items.append(f"LAYER {layer} {shape(tokens, where)}")
        elif keyword == "CLASS":
            items.append(statement_text(tokens, where))
        else:
            raise Unjudged(f"{where}: unparsed statement {keyword} in a PORT of PIN {name}")


# Only the OVERLAP shapes, the block's outline, are kept. The routing
# obstructions follow the layout inside the block and are not compared.
def read_obstruction(reader):
    shapes = []
    layer = None
    while True:
        keyword = reader.peek()
        where = reader.where()
        if keyword is None:
            raise Unjudged(f"{reader.path}: OBS has no END")
        if keyword == "END":
            reader.take()
            return shapes
        tokens = reader.statement()
        if keyword == "LAYER":
            layer = layer_spec(tokens, where)
        elif keyword in SHAPES:
            if layer is None:
                raise Unjudged(f"{where}: {keyword} in OBS before any LAYER")
            if layer == "OVERLAP":
                shapes.append(shape(tokens, where))
        elif keyword not in ("WIDTH", "PATH", "VIA") or layer == "OVERLAP":
            raise Unjudged(f"{where}: unparsed statement {keyword} in OBS")


# ===============================================================
# Listing
# ===============================================================

def is_listing(path):
    with open(path) as handle:
        return any(line.startswith(LISTING_HEADER) for line, _ in zip(handle, range(8)))


def listing_release(path):
    for line in Path(path).read_text().splitlines():
        if line.startswith(LISTING_HEADER):
            return line[len(LISTING_HEADER):].split(" by ")[0].strip()
    return None


# Each line is read back into its canonical form, which it must already be
def read_listing(path):
    records = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path}:{line_number}"
        fields = line.split()
        canonical = listing_record(fields, where)
        if canonical != line:
            raise Unjudged(f"{where}: unparsed line {line}")
        records.append(line)
    if not records:
        raise Unjudged(f"{path}: the listing holds no record")
    return records


def listing_record(fields, where):
    if len(fields) < 3:
        raise Unjudged(f"{where}: unparsed line")
    macro, kind, rest = fields[0], fields[1], fields[2:]
    if kind in MACRO_COMPARED:
        return f"{macro} {statement_text([kind] + rest, where)}"
    if kind == "OUTLINE" and rest[0] in SHAPES:
        return f"{macro} OUTLINE {shape(rest, where)}"
    if kind != "PIN" or len(rest) < 3:
        raise Unjudged(f"{where}: unparsed line")
    name, item, values = rest[0], rest[1], rest[2:]
    if item == "PORTS" and len(values) == 1 and values[0].isdigit():
        return f"{macro} PIN {name} PORTS {values[0]}"
    if item in PIN_COMPARED:
        return f"{macro} PIN {name} {statement_text([item] + values, where)}"
    if item == "PORT" and len(values) >= 3 and values[0].isdigit():
        index, content = values[0], values[1:]
        if content[0] == "CLASS":
            return f"{macro} PIN {name} PORT {index} {statement_text(content, where)}"
        starts = [position for position, token in enumerate(content) if token in SHAPES]
        if content[0] == "LAYER" and starts and starts[0] >= 2:
            layer = layer_spec(content[:starts[0]], where)
            return f"{macro} PIN {name} PORT {index} LAYER {layer} {shape(content[starts[0]:], where)}"
    raise Unjudged(f"{where}: unparsed line")


def read_records(path):
    if not Path(path).is_file():
        raise Unjudged(f"{path}: no such file")
    return read_listing(path) if is_listing(path) else read_lef(path)


# Macro statements, then the outline, then the pins by name, each pin's
# port count and statements ahead of its shapes
def sort_key(record):
    fields = record.split()
    if fields[1] == "PIN":
        rank = (2, fields[2], {"PORTS": 0, "PORT": 2}.get(fields[3], 1))
    else:
        rank = (1 if fields[1] == "OUTLINE" else 0, "", 0)
    key = [rank]
    for token in fields:
        try:
            key.append((0, Decimal(token), ""))
        except InvalidOperation:
            key.append((1, Decimal(0), token))
    return key


def write_listing(arguments):
    records = read_lef(arguments.lef)
    command = " ".join(["python3", "scripts/abstract_compare.py"] + [shlex.quote(word) for word in sys.argv[1:]])
    name = Path(arguments.out).name if arguments.out else "listing"
    lines = [
        "# ---------------------------------------------------------------",
        f"# {name} : outline and pins of the release {arguments.release} abstract",
        "# ---------------------------------------------------------------",
        f"{LISTING_HEADER} {arguments.release} by {command}. Do not edit.",
    ]
    lines += sorted(records, key=sort_key)
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
        print(f"abstract_compare: wrote {arguments.out}: {summary(records)}")
    else:
        sys.stdout.write(text)
    return 0


# ===============================================================
# Compare
# ===============================================================

def group_of(record):
    fields = record.split()
    if fields[1] == "PIN":
        return f"pin {fields[2]}", " ".join(fields[3:])
    return f"macro {fields[0]}", " ".join(fields[1:])


def summary(records):
    pins = {record.split()[2] for record in records if record.split()[1] == "PIN"}
    shapes = sum(1 for record in records if record.split()[1] == "PIN" and record.split()[3] == "PORT"
                 and record.split()[5] == "LAYER")
    outline = sum(1 for record in records if record.split()[1] == "OUTLINE")
    return f"outline of {outline} shapes and {len(pins)} pins with {shapes} shapes"


def compare(arguments):
    reference = read_records(arguments.reference)
    abstract = read_records(arguments.abstract)
    release = listing_release(arguments.reference) if is_listing(arguments.reference) else None
    source = f"the listing of release {release}" if release else arguments.reference
    print(f"abstract_compare: {arguments.abstract} against {source}")

    only_reference = Counter(reference) - Counter(abstract)
    only_abstract = Counter(abstract) - Counter(reference)
    groups = {}
    for records, side in ((only_reference, "reference only"), (only_abstract, "abstract only")):
        for record in sorted(records.elements(), key=sort_key):
            group, rest = group_of(record)
            groups.setdefault(group, []).append(f"{side}: {rest}")
    reference_pins = {group_of(record)[0] for record in reference if record.split()[1] == "PIN"}
    abstract_pins = {group_of(record)[0] for record in abstract if record.split()[1] == "PIN"}

    count = 0
    for group in sorted(groups, key=lambda text: (not text.startswith("macro"), text)):
        count += len(groups[group])
        if group in reference_pins - abstract_pins:
            print(f"difference: {group}: in the reference, not in the abstract")
            continue
        if group in abstract_pins - reference_pins:
            print(f"difference: {group}: in the abstract, not in the reference")
            continue
        for line in groups[group][:arguments.reported]:
            print(f"difference: {group}: {line}")
        if len(groups[group]) > arguments.reported:
            print(f"difference: {group}: {len(groups[group]) - arguments.reported} more")
    if groups:
        pins = [group.split()[1] for group in sorted(groups) if group.startswith("pin ")]
        parts = []
        if any(group.startswith("macro") for group in groups):
            parts.append("the outline")
        if pins:
            parts.append(f"{len(pins)} {'pin' if len(pins) == 1 else 'pins'} "
                         f"({' '.join(pins[:arguments.reported])}{' ...' if len(pins) > arguments.reported else ''})")
        print(f"FAIL abstract_compare: differences in {' and in '.join(parts)}, {count} records")
        return 1
    print(f"PASS abstract_compare: {summary(abstract)} identical")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of LEF abstracts.")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("listing", help="write the canonical listing of an abstract")
    listing.add_argument("lef")
    listing.add_argument("--release", required=True, help="release the abstract was built from")
    listing.add_argument("--out", help="listing file (standard output when left out)")
    comparison = commands.add_parser("compare", help="compare an abstract with a reference abstract or listing")
    comparison.add_argument("--reference", required=True, help="abstract or listing of the earlier release")
    comparison.add_argument("--abstract", required=True, help="abstract under test, or its listing")
    comparison.add_argument("--reported", type=int, default=10, help="differences printed for one pin, at most")
    arguments = parser.parse_args()
    try:
        return write_listing(arguments) if arguments.command == "listing" else compare(arguments)
    except (Unjudged, FileNotFoundError, IsADirectoryError, PermissionError, UnicodeDecodeError) as error:
        print(f"FAIL abstract_compare: cannot judge: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
