#!/usr/bin/env python3
# ==============================================================================
# picture_place.py  Placement picture with labelled macros
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Kinds of placed cell, drawn from the bottom up, with their fill colours.
KINDS = [
    ("logic",  0x8c8c8c, "logic"),
    ("clock",  0xf0d000, "clock tree and gates"),
    ("hold",   0x3080ff, "hold buffers"),
    ("spare",  0xff3030, "spare cells"),
    ("macro",  0x9ad27a, "SRAM macros"),
]

MACRO_NAMES = [
    (r"u_data\.g_bank\[(\d)\]\.u_bank\.u_ram", "bank {0}"),
    (r"u_lookup\.g_tag\[(\d)\]\.u_tag\.u_ram", "tag{0}"),
    (r"u_pfq\.u_queue\.u_ram", "queue"),
    (r"u_stage\.u_res\.u_ram", "staging res"),
    (r"u_stage\.u_smp\.u_ram", "staging smp"),
]


def fail(text):
    print(f"picture_place.py: {text}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# LEF sizes and DEF placement
# ------------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not found:
        fail(f"no DIEAREA in {path}")
    die = [int(value) / units for value in found.groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed:
            continue
        name = words[1].replace("\\", "")
        components.append((name, words[2], int(placed.group(2)) / units, int(placed.group(3)) / units,
                           placed.group(4)))
    return die, components


def kind_of(name, master, sizes):
    if master not in sizes:
        return None
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"hold\d+$", name):
        return "hold"
    if master.startswith(("ICG", "fake")):
        return "clock" if master.startswith("ICG") else "macro"
    if name.startswith(("clkbuf", "clkload", "delaybuf")) or "_clk_tap" in name:
        return "clock"
    return "logic"


def short_name(name):
    for pattern, label in MACRO_NAMES:
        found = re.fullmatch(pattern, name)
        if found:
            return label.format(*found.groups())
    return name


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    die, components = read_def(options.def_path)
    if not components:
        fail(f"no placed components in {options.def_path}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dfu")
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, _, _) in enumerate(KINDS)}
    outline = layout.layer(20, 0)
    labels = layout.layer(21, 0)

    counts = {kind: 0 for kind, _, _ in KINDS}
    missing = set()
    for name, master, x, y, orientation in components:
        kind = kind_of(name, master, sizes)
        if kind is None:
            if master not in sizes:
                missing.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
        if kind == "macro":
            top.shapes(outline).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + width, y),
                                                 db.DPoint(x + width, y + height), db.DPoint(x, y + height),
                                                 db.DPoint(x, y)], 0.3))
            label = short_name(name)
            text = db.DText(label, db.DTrans(db.DVector(x + width / 2, y + height / 2)))
            text.size = min(3.5, 1.3 * width / len(label))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(labels).insert(text)
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
    top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                         db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                         db.DPoint(die[0], die[1])], 0.4))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for number, (kind, colour, _) in enumerate(KINDS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for source, colour in (("20/0@1", 0xffffff), ("21/0@1", 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.text_color = colour
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(options.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(options.png, options.width, height)

    print("picture: " + ", ".join(f"{counts[kind]} {text}" for kind, _, text in KINDS))


if __name__ == "__main__":
    main()
