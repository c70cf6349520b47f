#!/usr/bin/env python3
# ---------------------------------------------------------------
# mask_xor.py : layer-by-layer XOR of two GDS files
# ---------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

THREADS = 4
TILE_UM = 200.0
TEXT_PROPERTY = "text"
LISTED_INSTANCES = 20
LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


class Unreadable(Exception):
    pass


# ===============================================================
# Layer names
# ===============================================================

def read_layer_names(path):
    """Maps (layer, datatype) to the kit's name, with the drawing purpose left off."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: missing")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if not name or not match:
            continue
        pair = (int(match.group(1)), int(match.group(2)))
        names.setdefault(pair, re.sub(r"\.drawing$", "", name.strip()))
    if not names:
        raise Unreadable(f"{path}: no named layers")
    return names


def layer_label(pair, names):
    return names.get(pair, f"{pair[0]}/{pair[1]}")


def allowed_pairs(allow, names):
    by_name = {name: pair for pair, name in names.items()}
    pairs = set()
    for item in allow:
        match = re.fullmatch(r"(\d+)/(\d+)", item)
        if match:
            pairs.add((int(match.group(1)), int(match.group(2))))
        elif item in by_name:
            pairs.add(by_name[item])
        else:
            raise Unreadable(f"--allow {item}: no such layer in the layer properties")
    return pairs


# ===============================================================
# Layouts
# ===============================================================

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: missing")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path}: no cell {top_name}")
    return layout, top


def layer_index(layout, pair):
    """Index of the pair in the layout, made empty where the file has none."""
    index = layout.find_layer(pair[0], pair[1])
    if index is None:
        index = layout.layer(pair[0], pair[1])
    return index


# ===============================================================
# Layer comparison
# ===============================================================

def tiled_xor(layouts, tops, indexes):
    """Flat XOR in tiles, clipped to each tile so that no polygon is counted twice."""
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layouts[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("base", layouts[0], tops[0].cell_index(), indexes[0])
    processor.input("changed", layouts[1], tops[1].cell_index(), indexes[1])
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ changed, true)")
    processor.execute("mask XOR")
    return difference


def compare_layer(store, layouts, tops, pair, method):
    indexes = [layer_index(layout, pair) for layout in layouts]
    regions = [db.Region(layout.begin_shapes(top, index), store)
               for layout, top, index in zip(layouts, tops, indexes)]
    if method == "tiled":
        difference = tiled_xor(layouts, tops, indexes)
    else:
        difference = regions[0] ^ regions[1]

    # Labels are compared as small boxes that carry their string, so that a
    # moved, added, removed or renamed label each leave a box behind.
    labels = [db.Texts(layout.begin_shapes(top, index), store).polygons(1, TEXT_PROPERTY)
              for layout, top, index in zip(layouts, tops, indexes)]
    label_difference = (labels[0].not_(labels[1], db.PropertyConstraint.SamePropertiesConstraint)
                        + labels[1].not_(labels[0], db.PropertyConstraint.SamePropertiesConstraint))

    dbu = layouts[0].dbu
    return {
        "pair": pair,
        "base_shapes": regions[0].count(),
        "changed_shapes": regions[1].count(),
        "base_labels": labels[0].count(),
        "changed_labels": labels[1].count(),
        "xor_polygons": difference.count(),
        "xor_area": difference.area() * dbu * dbu,
        "label_changes": label_difference.count(),
    }


# ===============================================================
# Instances of the top cell
# ===============================================================

def instance_keys(layout, top):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    keys = Counter()
    for instance in top.each_inst():
        key = (names[instance.cell_index], str(instance.dcplx_trans))
        if instance.is_regular_array():
            key += (instance.na, instance.nb, str(instance.da), str(instance.db))
        keys[key] += 1
    return keys


def cell_layers(layout, name, names):
    cell = layout.cell(name)
    pairs = []
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            pairs.append((info.layer, info.datatype))
    return sorted(pairs)


def instance_differences(layouts, tops, names, allowed):
    keys = [instance_keys(layout, top) for layout, top in zip(layouts, tops)]
    rows = []
    for side, (mine, theirs, layout) in enumerate([(keys[0], keys[1], layouts[0]), (keys[1], keys[0], layouts[1])]):
        layers_of = {}
        for key, count in sorted((mine - theirs).items()):
            if key[0] not in layers_of:
                layers_of[key[0]] = cell_layers(layout, key[0], names)
            outside = [pair for pair in layers_of[key[0]] if pair not in allowed]
            rows.append({
                "side": "base" if side == 0 else "changed",
                "cell": key[0],
                "trans": " ".join(str(part) for part in key[1:]),
                "count": count,
                "outside": [layer_label(pair, names) for pair in outside],
            })
    return rows


# ===============================================================
# Report
# ===============================================================

def table_lines(results, names, allowed):
    header = (f"{'layer':<20} {'gds':>7} {'base_shapes':>12} {'changed_shapes':>14} "
              f"{'base_labels':>11} {'changed_labels':>14} {'xor_polygons':>12} {'xor_area_um2':>14} {'label_changes':>13}  {'allowed':<7}  result")
    lines = [header, "-" * len(header)]
    for row in results:
        pair = row["pair"]
        differs = row["xor_polygons"] > 0 or row["label_changes"] > 0
        if not differs:
            result = "same"
        elif pair in allowed:
            result = "changed"
        else:
            result = "FAIL"
        lines.append(f"{layer_label(pair, names):<20} {pair[0]:>3}/{pair[1]:<3} {row['base_shapes']:>12} "
                     f"{row['changed_shapes']:>14} {row['base_labels']:>11} {row['changed_labels']:>14} "
                     f"{row['xor_polygons']:>12} {row['xor_area']:>14.4f} "
                     f"{row['label_changes']:>13}  {'yes' if pair in allowed else 'no':<7}  {result}")
    return lines


def instance_lines(rows):
    if not rows:
        return []
    lines = [f"{'only in':<8} {'cell':<40} {'count':>5}  {'transformation':<36} layers outside --allow"]
    for row in rows:
        lines.append(f"{row['side']:<8} {row['cell']:<40} {row['count']:>5}  {row['trans']:<36} "
                     f"{' '.join(row['outside']) or '-'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files of one block.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", action="append", default=[], metavar="LAYER",
                        help="layer that may differ, by the kit's name (Metal2) or as 10/0")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES)
    parser.add_argument("--method", choices=["deep", "tiled"], default="deep")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_names(arguments.layer_properties)
        allowed = allowed_pairs(arguments.allow, names)
        base = read_layout(arguments.base, arguments.top)
        changed = read_layout(arguments.changed, arguments.top)
        layouts = [base[0], changed[0]]
        tops = [base[1], changed[1]]
        if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
            raise Unreadable(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")

        pairs = set()
        for layout in layouts:
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                pairs.add((info.layer, info.datatype))

        # One store for every layer, so that each hierarchy is built once.
        store = db.DeepShapeStore()
        store.threads = THREADS
        results = [compare_layer(store, layouts, tops, pair, arguments.method) for pair in sorted(pairs)]
        instances = instance_differences(layouts, tops, names, allowed)
    except Unreadable as error:
        print(f"FAIL mask_xor: {error}")
        return 2
    except Exception as error:
        print(f"FAIL mask_xor: {type(error).__name__}: {error}")
        return 2
    seconds = time.time() - start

    # Verdict
    failing = [layer_label(row["pair"], names) for row in results
               if (row["xor_polygons"] or row["label_changes"]) and row["pair"] not in allowed]
    changed_layers = [layer_label(row["pair"], names) for row in results
                      if (row["xor_polygons"] or row["label_changes"]) and row["pair"] in allowed]
    outside_instances = sum(1 for row in instances if row["outside"])
    instance_summary = (f"{sum(1 for row in instances if row['side'] == 'base')} top instance entries only in base, "
                        f"{sum(1 for row in instances if row['side'] == 'changed')} only in changed, "
                        f"{outside_instances} with layers outside --allow")
    if failing:
        verdict = f"FAIL mask_xor: differences on {' '.join(failing)}, outside --allow"
    else:
        verdict = (f"PASS mask_xor: {len(results)} layers, changed only on "
                   f"{' '.join(changed_layers) or 'none'}")

    header = [f"base     {arguments.base}",
              f"changed  {arguments.changed}",
              f"top      {arguments.top}",
              f"allowed  {' '.join(arguments.allow) or 'none'}",
              f"method   {arguments.method}, {THREADS} threads, {seconds:.0f} s",
              ""]
    table = table_lines(results, names, allowed)
    listing = instance_lines(instances)
    report = header + table + ["", f"Top cell instances: {instance_summary}"] + listing + ["", verdict]
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(report) + "\n")

    print("\n".join(header + table))
    print()
    print(f"Top cell instances: {instance_summary}")
    shown = listing[:LISTED_INSTANCES + 1]
    if shown:
        print("\n".join(shown))
    if len(listing) > len(shown):
        print(f"... {len(listing) - len(shown)} more entries in {arguments.out or 'the full listing (give --out)'}")
    print()
    print(verdict)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
