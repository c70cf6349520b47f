#!/usr/bin/env python3
# ---------------------------------------------------------------
# shift_arc.py : copy of a model with one arc moved
# ---------------------------------------------------------------

import argparse
import pathlib
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def group_end(text, start):
    """Index just past the brace that closes the group opening at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced braces")


def shift_values(table, shift):
    def moved(match):
        values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(1).split(","))
        return f'"{values}"'
    return re.sub(r'"([-+0-9.eE,\s]+)"', moved, table)


def shift_arc(text, pin, related_pin, timing_type, shift):
    """The text with every delay or check table of the arc moved, and the count of tables moved."""
    pin_match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not pin_match:
        raise ValueError(f"no pin {pin}")
    pin_start = pin_match.end() - 1
    pin_end = group_end(text, pin_start)
    body = text[pin_start:pin_end]
    pieces, last, moved = [], 0, 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        start = timing.end() - 1
        if start < last:
            continue
        end = group_end(body, start)
        group = body[start:end]
        related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', group)
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", group)
        if related and kind and related.group(1) == related_pin and kind.group(1) == timing_type:
            parts, cursor = [], 0
            for table in re.finditer(r"\b(" + "|".join(DELAY_TABLES) + r")\s*\([^)]*\)\s*\{", group):
                table_start = table.end() - 1
                table_end = group_end(group, table_start)
                values = re.search(r"values\s*\((.*?)\)\s*;", group[table_start:table_end], re.S)
                if values:
                    values_start = table_start + values.start(1)
                    values_end = table_start + values.end(1)
                    parts.append(group[cursor:values_start])
                    parts.append(shift_values(group[values_start:values_end], shift))
                    cursor = values_end
                    moved += 1
            parts.append(group[cursor:])
            pieces.append(body[last:start])
            pieces.append("".join(parts))
            last = end
    pieces.append(body[last:])
    return text[:pin_start] + "".join(pieces) + text[pin_end:], moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related-pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns added to every value of the arc's tables")
    args = parser.parse_args()

    try:
        text, moved = shift_arc(args.model.read_text(), args.pin, args.related_pin, args.timing_type, args.shift)
    except (OSError, ValueError) as error:
        print(f"shift_arc: {error}")
        return 1
    if not moved:
        print(f"shift_arc: {args.model} has no {args.timing_type} arc of {args.pin} from {args.related_pin}")
        return 1
    args.copy.write_text(text)
    print(f"shift_arc: {moved} tables of the {args.timing_type} arc of {args.pin} from {args.related_pin} "
          f"moved by {args.shift * 1000:+.0f} ps in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
