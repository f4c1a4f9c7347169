#!/usr/bin/env python3
# ==============================================================================
# gds_xor.py  Layer XOR of two streams of the block
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

SHOWN = 5


def differences(count):
    return f"{count} difference" + ("" if count == 1 else "s")


def fail(message):
    print(f"FAIL  gds xor: {message}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"no klayout module in {sys.executable}: {error}")


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


# ------------------------------------------------------------------------------
# Kit layers
# ------------------------------------------------------------------------------

def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")


def read_kit(tech_path):
    tech = read_xml(tech_path)
    numbers = {}
    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map.text or ""):
            numbers[name] = (int(layer), int(datatype))

    properties_file = tech.findtext("layer-properties_file")
    if not properties_file:
        fail(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
    drawn = {}
    for entry in read_xml(properties_path).iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and label:
            drawn[(int(source.group(1)), int(source.group(2)))] = label
    return numbers, drawn, properties_path


# The ECO is judged by layer number, so the pin, label, net and blockage
# datatypes of a changed metal or via go with its drawing.
def changed_numbers(wanted, numbers, drawn, tech_path, properties_path):
    changed = {}
    for name in wanted:
        if name not in numbers:
            fail(f"layer {name} is not mapped in {tech_path}")
        key = numbers[name]
        label = drawn.get(key, "")
        if label.split()[:1] != [name]:
            fail(f"layer {name} is {key[0]}/{key[1]} in {tech_path}, "
                 f"but {properties_path} names it '{label or 'nothing'}'")
        changed[key[0]] = name
    return changed


def layer_name(key, numbers, drawn):
    if key in drawn:
        return drawn[key]
    for name, number in numbers.items():
        if number == key:
            return name
    return "unnamed"


# ------------------------------------------------------------------------------
# Streams
# ------------------------------------------------------------------------------

def read_stream(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path} has top cells {', '.join(tops) or 'none'}, not {top_name} alone")
    return layout


def layer_keys(layout, path):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.is_named():
            fail(f"layer {info.name} of {path} has no GDS number")
        keys.add((info.layer, info.datatype))
    return keys


def texts(layout, index):
    found = collections.Counter()
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, str(text.trans))] += 1
        shapes.next()
    return found


# A layer that one stream lacks is made empty in memory, so that it is
# compared against nothing rather than left out. The XOR is flattened and
# merged before it is counted, since the pieces of one difference can lie
# in different cells of the hierarchy.
def compare_layer(before, after, key, store):
    result = {"key": key}
    sides = []
    for layout in (before, after):
        index = layout.layer(key[0], key[1])
        region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
        sides.append((region, texts(layout, index)))

    (before_region, before_texts), (after_region, after_texts) = sides
    result["xor"] = (before_region ^ after_region).flatten().merged()
    result["polygons"] = result["xor"].count()
    result["before"] = before_region.count() + sum(before_texts.values())
    result["after"] = after_region.count() + sum(after_texts.values())
    result["only before"] = before_texts - after_texts
    result["only after"] = after_texts - before_texts
    result["texts"] = sum(result["only before"].values()) + sum(result["only after"].values())
    result["differences"] = result["polygons"] + result["texts"]
    return result


def row(result, numbers, drawn):
    return (f"{'%d/%d' % result['key']:<8} {layer_name(result['key'], numbers, drawn):<18} {result['before']:>13} "
            f"{result['after']:>13} {result['polygons']:>13} {result['texts']:>6}")


def show_differences(result, dbu):
    layer = "%d/%d" % result["key"]
    for number, polygon in enumerate(result["xor"].each()):
        if number == SHOWN:
            print(f"  {layer:<8} ... {result['polygons'] - SHOWN} more polygons")
            break
        print(f"  {layer:<8} polygon {polygon.bbox().to_dtype(dbu)}")
    for side in ("only before", "only after"):
        for number, (string, trans) in enumerate(sorted(result[side])):
            if number == SHOWN:
                print(f"  {layer:<8} ... more texts {side}")
                break
            place = db.Trans.from_s(trans).to_dtype(dbu)
            print(f"  {layer:<8} text '{string}' {place} {side}")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(args):
    start = time.time()
    numbers, drawn, properties_path = read_kit(args.tech)
    changed = changed_numbers(args.changed, numbers, drawn, args.tech, properties_path)

    before = read_stream(args.before, args.top)
    after = read_stream(args.after, args.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} um and {after.dbu} um")
    dbu = before.dbu

    keys = sorted(layer_keys(before, args.before) | layer_keys(after, args.after))
    held = [key for key in keys if key[0] not in changed]
    modified = [key for key in keys if key[0] in changed]
    if not held:
        fail("no layer is held")

    store = db.DeepShapeStore()
    store.threads = args.threads

    print(f"Before    {args.before}")
    print(f"After     {args.after}")
    print(f"Top cell  {args.top}, database unit {dbu} um, deep mode, {store.threads} threads")
    print("Changed   " + ", ".join(f"{name} {layer}/*" for layer, name in changed.items()))
    print()

    header = f"{'Layer':<8} {'Name':<18} {'Shapes before':>13} {'Shapes after':>13} {'XOR polygons':>13} {'Texts':>6}"
    print("Held layers")
    print(header)
    results = []
    for key in held:
        result = compare_layer(before, after, key, store)
        results.append(result)
        print(row(result, numbers, drawn))

    notes = []
    if args.report_changed:
        print()
        print("Changed layers, not judged")
        print(header)
        for key in modified:
            result = compare_layer(before, after, key, store)
            print(row(result, numbers, drawn))
            notes.append(f"NOTE  gds xor: {key[0]}/{key[1]} {differences(result['differences'])} "
                         f"on changed layer {layer_name(key, numbers, drawn)}")

    failed = [result for result in results if result["differences"]]
    if failed:
        print()
        print("Differences")
        for result in failed:
            show_differences(result, dbu)

    print()
    print(f"Time      {time.time() - start:.0f} s")
    for note in notes:
        print(note)
    for result in failed:
        print(f"FAIL  gds xor: {result['key'][0]}/{result['key'][1]} {differences(result['differences'])} "
              f"on {layer_name(result['key'], numbers, drawn)}")
    if failed:
        sys.exit(1)
    print(f"PASS  gds xor: {len(held)} layers held, 0 differences")


# ------------------------------------------------------------------------------
# Moved instance
# ------------------------------------------------------------------------------

# Instance names are only a property of the stream, so the instance is taken
# as the lowest, then leftmost, placement of the master in the top cell.
def move(args):
    if os.path.exists(args.output) and os.path.samefile(args.input, args.output):
        fail(f"{args.output} is the input stream")
    layout = read_stream(args.input, args.top)
    top = layout.top_cell()
    master = layout.cell(args.cell)
    if master is None:
        fail(f"no cell {args.cell} in {args.input}")

    placed = [(instance.trans.disp.y, instance.trans.disp.x, instance)
              for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not placed:
        fail(f"no instance of {args.cell} in {args.top}")
    instance = min(placed, key=lambda entry: entry[:2])[2]
    if instance.is_regular_array():
        fail(f"the first instance of {args.cell} is an array")

    step = round(args.dx / layout.dbu)
    if abs(step * layout.dbu - args.dx) > 1e-9:
        fail(f"{args.dx} um is not a whole number of database units")
    origin = instance.trans.disp.to_dtype(layout.dbu)
    instance.transform(db.Trans(step, 0))
    layout.write(args.output)
    print(f"Moved {args.cell} '{instance.property(1) or 'unnamed'}' at {origin} by {args.dx} um in x "
          f"into {args.output}")


def main():
    parser = Parser(description="XOR of the held layers of two GDS streams")
    modes = parser.add_subparsers(dest="mode", required=True)

    options = modes.add_parser("compare", help="XOR the held layers of two streams")
    options.add_argument("--before", required=True)
    options.add_argument("--after", required=True)
    options.add_argument("--top", required=True)
    options.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    options.add_argument("--changed", nargs="+", required=True, help="metal and via layers the ECO may change")
    options.add_argument("--threads", type=int, default=4)
    options.add_argument("--report-changed", action="store_true", help="also count differences on the changed layers")

    options = modes.add_parser("move", help="copy a stream with one instance moved")
    options.add_argument("--input", required=True)
    options.add_argument("--output", required=True)
    options.add_argument("--top", required=True)
    options.add_argument("--cell", required=True, help="master of the instance to move")
    options.add_argument("--dx", type=float, required=True, help="step in x, um")

    args = parser.parse_args()
    try:
        if args.mode == "compare":
            compare(args)
        else:
            move(args)
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
