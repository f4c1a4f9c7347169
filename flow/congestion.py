#!/usr/bin/env python3
# ==============================================================================
# congestion.py  Congestion picture of a global route
# ==============================================================================

import argparse
import bisect
import collections
import math
import re
import struct
import sys
import time
import zlib

MACRO_MASTERS  = ("fakeram", "fakeregfile")
MACRO_BLOCKED  = ("M1", "M2", "M3", "M4")
THRESHOLDS     = (0.8, 0.9, 1.0)
HOTTEST        = 10
LEVELS         = 100

# Colour stops of the usage scale, from 0 to 100 %.
SCALE = [
    (0.00, (10, 20, 110)),
    (0.35, (0, 170, 60)),
    (0.70, (250, 230, 0)),
    (1.00, (220, 20, 20)),
]

WHITE   = LEVELS + 1
GREY    = LEVELS + 2
BLACK   = LEVELS + 3
BLOCKED = LEVELS + 4

# Digits and percent sign of the legend, five pixels high.
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "5": ["111", "100", "111", "001", "111"],
    "%": ["11001", "11010", "00100", "01011", "10011"],
}


def fail(message):
    print(f"FAIL  congestion: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def layer_list(items):
    layers = []
    for item in items:
        for name in re.split(r"[,\s]+", item.strip()):
            span = re.fullmatch(r"([A-Za-z]+)(\d+)-\1?(\d+)", name)
            if span:
                prefix, first, last = span.group(1), int(span.group(2)), int(span.group(3))
                layers += [f"{prefix}{number}" for number in range(first, last + 1)]
            elif name:
                layers.append(name)
    if not layers:
        fail("no layers given")
    return layers


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_lefs(paths):
    sizes, blocked, directions = {}, {}, {}
    for path in paths:
        macro = layer = None
        in_obs = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, in_obs = words[1], False
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer and macro is None and len(words) > 1:
                directions[layer] = words[1]
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "OBS":
                in_obs = True
            elif macro and in_obs and words[0] == "LAYER":
                blocked.setdefault(macro, set()).add(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 1:
                in_obs = False
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro, in_obs = None, False
                if words[1] == layer:
                    layer = None
    return sizes, blocked, directions


def read_def(path):
    text = read_text(path)

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    components = re.search(r"^\s*COMPONENTS \d+\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    die_box = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    tracks = collections.defaultdict(set)
    pattern = r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);"
    for axis, start, count, step, names in re.findall(pattern, text, re.M):
        for name in names.split():
            tracks[name, axis].add((int(start), int(count), int(step)))

    masters = "|".join(MACRO_MASTERS)
    macros = []
    for entry in re.finditer(rf"-\s+(\S+)\s+((?:{masters})\S*)([^;]*);", components.group(1)):
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          entry.group(3))
        if not place:
            fail(f"macro {entry.group(1)} is not placed in {path}")
        macros.append((entry.group(1), entry.group(2), int(place.group(1)),
                       int(place.group(2)), place.group(3)))
    return int(units.group(1)), die_box, tracks, macros


# ------------------------------------------------------------------------------
# Guide reading
# ------------------------------------------------------------------------------

def read_guide(path, layers):
    boxes = {layer: [] for layer in layers}
    widths = collections.Counter()
    nets = 0
    net = None
    state = "name"
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    with handle:
        try:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if state == "name" and len(words) == 1 and words[0] not in ("(", ")"):
                    net, state = words[0], "open"
                elif state == "open" and words == ["("]:
                    state = "boxes"
                    nets += 1
                elif state == "boxes" and words == [")"]:
                    state = "name"
                elif state == "boxes" and len(words) == 5:
                    try:
                        x1, y1, x2, y2 = (int(word) for word in words[:4])
                    except ValueError:
                        fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                    if x2 <= x1 or y2 <= y1:
                        fail(f"{path}:{number}: empty box '{line.strip()}'")
                    widths[x2 - x1] += 1
                    widths[y2 - y1] += 1
                    if words[4] in boxes:
                        boxes[words[4]].append((nets, x1, y1, x2, y2))
                else:
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
        except UnicodeDecodeError as error:
            fail(f"cannot read {path}: {error}")
    if state != "name":
        fail(f"{path} ends inside the guide of net {net}")
    if not nets:
        fail(f"{path} holds no guides")
    return boxes, widths, nets


# ------------------------------------------------------------------------------
# Capacity and demand
# ------------------------------------------------------------------------------

# The router widens the last gcell of a row or column to the die edge rather
# than leave a narrow one, and its guides follow.
class Grid:
    def __init__(self, die_box, size):
        self.x0, self.y0, self.x1, self.y1 = die_box
        self.size = size
        self.nx = max(1, (self.x1 - self.x0) // size)
        self.ny = max(1, (self.y1 - self.y0) // size)

    def span(self, low, high, origin, count):
        first = min(count - 1, max(0, (low - origin) // self.size))
        last = min(count, -(-(high - origin) // self.size))
        return range(first, last)

    def edges(self, index, origin, limit, count):
        low = origin + index * self.size
        return low, limit if index == count - 1 else low + self.size

    def column_edges(self, column):
        return self.edges(column, self.x0, self.x1, self.nx)

    def row_edges(self, row):
        return self.edges(row, self.y0, self.y1, self.ny)

    def on_grid(self, x1, y1, x2, y2):
        return all((value - origin) % self.size == 0 or value == limit
                   for value, origin, limit in ((x1, self.x0, self.x1), (x2, self.x0, self.x1),
                                                (y1, self.y0, self.y1), (y2, self.y0, self.y1)))


def track_density(grid, tracks, layer, direction):
    # Rows of a horizontal layer count its Y tracks, columns of a vertical one
    # its X tracks. Every TRACKS line counts, because M2 has seven of them
    # interleaved at a 270 step.
    axis = "Y" if direction == "HORIZONTAL" else "X"
    coordinates = sorted({start + index * step
                          for start, count, step in tracks.get((layer, axis), ())
                          for index in range(count)})
    if not coordinates:
        fail(f"no {axis} TRACKS for {layer} in the DEF")
    if axis == "Y":
        bands = [grid.row_edges(row) for row in range(grid.ny)]
    else:
        bands = [grid.column_edges(column) for column in range(grid.nx)]
    return [bisect.bisect_left(coordinates, high) - bisect.bisect_left(coordinates, low)
            for low, high in bands]


def macro_boxes(macros, sizes, dbu):
    placed = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            fail(f"no size for macro {master} of {name}")
        width, height = (round(value * dbu) for value in sizes[master])
        if orient not in ("N", "S", "FN", "FS"):
            width, height = height, width
        placed.append((name, master, x, y, x + width, y + height))
    return placed


def layer_capacity(grid, layer, direction, density, placed, blocked, adjustment):
    capacity = [0.0] * (grid.nx * grid.ny)
    for row in range(grid.ny):
        for column in range(grid.nx):
            tracks = density[row] if direction == "HORIZONTAL" else density[column]
            capacity[row * grid.nx + column] = tracks * (1 - adjustment)

    # A gcell with more than half of its area under a macro that obstructs the
    # layer is closed. The rest keep the full capacity, because the router's
    # guides for the macro pins sit in the partly covered gcells at the edge.
    for name, master, x1, y1, x2, y2 in placed:
        if layer not in blocked.get(master, ()):
            continue
        for row in grid.span(y1, y2, grid.y0, grid.ny):
            low, high = grid.row_edges(row)
            overlap_y = min(high, y2) - max(low, y1)
            for column in grid.span(x1, x2, grid.x0, grid.nx):
                left, right = grid.column_edges(column)
                overlap_x = min(right, x2) - max(left, x1)
                if overlap_x * overlap_y * 2 > (right - left) * (high - low):
                    capacity[row * grid.nx + column] = 0.0
    return capacity


def layer_demand(grid, boxes):
    demand = [0] * (grid.nx * grid.ny)
    last_net = [-1] * (grid.nx * grid.ny)
    for net, x1, y1, x2, y2 in boxes:
        columns = grid.span(x1, x2, grid.x0, grid.nx)
        for row in grid.span(y1, y2, grid.y0, grid.ny):
            base = row * grid.nx
            for column in columns:
                index = base + column
                if last_net[index] != net:
                    last_net[index] = net
                    demand[index] += 1
    return demand


def percentile(values, fraction):
    if not values:
        return 0.0
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(fraction * len(ordered))) - 1)]


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def scale_colour(fraction):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def palette():
    colours = [scale_colour(level / LEVELS) for level in range(LEVELS + 1)]
    colours += [(255, 255, 255), (150, 150, 150), (0, 0, 0), (70, 70, 70)]
    return b"".join(bytes(colour) for colour in colours)


def level(usage):
    return min(LEVELS, int(usage * LEVELS))


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + \
            struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    rows = b"".join(b"\x00" + pixels[row * width:(row + 1) * width] for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    try:
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette())
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def draw_text(pixels, width, text, left, top, zoom):
    for character in text:
        for line, bits in enumerate(GLYPHS[character]):
            for position, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(zoom):
                        start = (top + line * zoom + dy) * width + left + position * zoom
                        pixels[start:start + zoom] = bytes([WHITE]) * zoom
        left += (len(GLYPHS[character][0]) + 1) * zoom


def draw_picture(path, width, grid, colours, placed):
    scale = width / (grid.x1 - grid.x0)
    die_height = max(1, round((grid.y1 - grid.y0) * scale))
    legend_height = 40
    height = die_height + legend_height
    pixels = bytearray([BLACK]) * (width * height)

    # Gcells
    columns = [min(grid.nx - 1, int((column + 0.5) / scale / grid.size)) for column in range(width)]
    for row in range(die_height):
        gcell_row = min(grid.ny - 1, int((die_height - row - 0.5) / scale / grid.size))
        base = gcell_row * grid.nx
        pixels[row * width:(row + 1) * width] = bytes(colours[base + column] for column in columns)

    # Die and macro outlines
    def rectangle(x1, y1, x2, y2, colour):
        left = max(0, min(width - 1, int((x1 - grid.x0) * scale)))
        right = max(0, min(width - 1, int((x2 - grid.x0) * scale) - 1))
        top = max(0, min(die_height - 1, die_height - int((y2 - grid.y0) * scale)))
        bottom = max(0, min(die_height - 1, die_height - int((y1 - grid.y0) * scale) - 1))
        for x in range(left, right + 1):
            pixels[top * width + x] = colour
            pixels[bottom * width + x] = colour
        for y in range(top, bottom + 1):
            pixels[y * width + left] = colour
            pixels[y * width + right] = colour

    rectangle(grid.x0, grid.y0, grid.x1, grid.y1, GREY)
    for name, master, x1, y1, x2, y2 in placed:
        rectangle(x1, y1, x2, y2, WHITE)

    # Legend
    zoom = 2
    bar_left, bar_right = 30, width - 30
    bar_top = die_height + 8
    for y in range(bar_top, bar_top + 10):
        for x in range(bar_left, bar_right):
            pixels[y * width + x] = round((x - bar_left) / (bar_right - bar_left - 1) * LEVELS)
    for text, fraction in (("0%", 0.0), ("50%", 0.5), ("100%", 1.0)):
        text_width = (sum(len(GLYPHS[character][0]) + 1 for character in text) - 1) * zoom
        centre = bar_left + fraction * (bar_right - bar_left)
        left = max(0, min(width - text_width, round(centre - text_width / 2)))
        draw_text(pixels, width, text, left, bar_top + 14, zoom)

    write_png(path, width, height, pixels)
    return height


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--macro-size", nargs="*", default=[],
                        help="NAME=WxH in um, for masters without a LEF")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", nargs="+", default=["M2-M7"])
    parser.add_argument("--adjustment", type=float, default=0.25)
    arguments = parser.parse_args()

    layers = layer_list(arguments.layers)
    if not 0 <= arguments.adjustment < 1:
        fail(f"adjustment {arguments.adjustment} is not a fraction below 1")
    if arguments.width < 100:
        fail(f"width {arguments.width} is too small for the picture")

    # Macros
    sizes, blocked, directions = read_lefs(arguments.lef)
    for item in arguments.macro_size:
        size = re.fullmatch(r"([^=]+)=([\d.]+)x([\d.]+)", item)
        if not size:
            fail(f"--macro-size takes NAME=WxH, not {item}")
        sizes[size.group(1)] = (float(size.group(2)), float(size.group(3)))
        blocked.setdefault(size.group(1), set(MACRO_BLOCKED))
    dbu, die_box, tracks, macros = read_def(arguments.def_path)
    placed = macro_boxes(macros, sizes, dbu)

    # Gcell grid
    boxes, widths, nets = read_guide(arguments.guide, layers)
    gcell = max(widths.items(), key=lambda item: (item[1], -item[0]))[0]
    grid = Grid(die_box, gcell)
    unaligned = sum(1 for layer in layers for net, *box in boxes[layer] if not grid.on_grid(*box))

    # Layer directions come from the technology LEF, else from the long guide
    # boxes, which run along the preferred direction.
    for layer in layers:
        if layer in directions:
            continue
        wide = sum(1 for net, x1, y1, x2, y2 in boxes[layer] if x2 - x1 > y2 - y1)
        tall = sum(1 for net, x1, y1, x2, y2 in boxes[layer] if y2 - y1 > x2 - x1)
        if wide == tall:
            fail(f"no direction for {layer} in the LEFs or its guides")
        directions[layer] = "HORIZONTAL" if wide > tall else "VERTICAL"

    # Per-layer usage
    results = {}
    for layer in layers:
        direction = directions[layer]
        if direction not in ("HORIZONTAL", "VERTICAL"):
            fail(f"{layer} has direction {direction}")
        density = track_density(grid, tracks, layer, direction)
        capacity = layer_capacity(grid, layer, direction, density, placed, blocked,
                                  arguments.adjustment)
        demand = layer_demand(grid, boxes[layer])
        results[layer] = (direction, capacity, demand)
    if not any(any(demand) for direction, capacity, demand in results.values()):
        fail(f"no guide of {arguments.guide} lies on {', '.join(layers)} inside the die")

    # Combined usage
    cells = grid.nx * grid.ny
    combined = [None] * cells
    larger = collections.Counter()
    for index in range(cells):
        usage = {}
        for side in ("HORIZONTAL", "VERTICAL"):
            supply = sum(results[layer][1][index] for layer in layers
                         if results[layer][0] == side)
            need = sum(results[layer][2][index] for layer in layers
                       if results[layer][0] == side and results[layer][1][index] > 0)
            if supply > 0:
                usage[side] = need / supply
        if usage:
            side = max(usage, key=usage.get)
            combined[index] = usage[side]
            larger[side] += 1
    colours = bytes(BLOCKED if usage is None else level(usage) for usage in combined)
    height = draw_picture(arguments.png, arguments.width, grid, colours, placed)

    # Report
    um = 1.0 / dbu
    lines = [
        f"Guide          {arguments.guide}",
        f"DEF            {arguments.def_path}",
        f"Gcell          {gcell * um:.3f} um ({gcell} DEF units, the most common guide box side)",
        f"Grid           {grid.nx} x {grid.ny} gcells over {(grid.x1 - grid.x0) * um:.2f} x "
        f"{(grid.y1 - grid.y0) * um:.2f} um",
        f"Nets           {nets} with guides, {unaligned} boxes off the gcell grid",
        f"Adjustment     {arguments.adjustment:g} of every layer's tracks reserved",
        f"Macros         {len(placed)}, closed on the layers of their LEF obstructions",
        "",
        "Demand counts the nets with a guide box in a gcell. Capacity is the layer's",
        "tracks across the gcell less the adjustment, and zero in gcells that are more",
        "than half under a macro obstructing the layer. Usage statistics cover the open",
        "gcells of each layer. Note that a pin's access stack counts on every layer it",
        "passes, so the lower layers read higher than their wiring alone.",
        "",
        f"{'layer':6} {'dir':4} {'demand':>8} {'capacity':>10} {'usage':>7} {'p99':>7} {'max':>7} "
        f"{'>80%':>6} {'>90%':>6} {'>100%':>6} {'closed':>7} {'closed demand':>14}",
    ]
    hottest = []
    layer_usage = {}
    for layer in layers:
        direction, capacity, demand = results[layer]
        usage = [demand[index] / capacity[index] for index in range(cells) if capacity[index] > 0]
        total_demand = sum(demand[index] for index in range(cells) if capacity[index] > 0)
        total_capacity = sum(capacity)
        closed = sum(1 for value in capacity if value <= 0)
        closed_demand = sum(demand[index] for index in range(cells) if capacity[index] <= 0)
        over = [sum(1 for value in usage if value > threshold) for threshold in THRESHOLDS]
        layer_usage[layer] = total_demand / total_capacity if total_capacity else 0.0
        lines.append(
            f"{layer:6} {direction[0]:4} {total_demand:8d} {total_capacity:10.0f} "
            f"{100 * layer_usage[layer]:6.1f}% "
            f"{100 * percentile(usage, 0.99):6.1f}% {100 * max(usage, default=0):6.1f}% "
            f"{over[0]:6d} {over[1]:6d} {over[2]:6d} {closed:7d} {closed_demand:14d}")
        hottest += [(demand[index] / capacity[index], demand[index], layer, index)
                    for index in range(cells) if capacity[index] > 0 and demand[index]]

    usage = [value for value in combined if value is not None]
    if not usage:
        fail("every gcell is closed in both directions")
    over = [sum(1 for value in usage if value > threshold) for threshold in THRESHOLDS]
    lines.append(
        f"{'both':6} {'':4} {'':8} {'':10} {'':7} {100 * percentile(usage, 0.99):6.1f}% "
        f"{100 * max(usage, default=0):6.1f}% {over[0]:6d} {over[1]:6d} {over[2]:6d}")
    lines += [
        "",
        "The picture shows each gcell's larger usage of its horizontal and vertical",
        "layers, the demand of either direction over its capacity. The horizontal",
        f"usage is the larger in {larger['HORIZONTAL']} gcells, the vertical in "
        f"{larger['VERTICAL']}.",
        "",
        "Hottest gcells on a single layer",
        f"{'layer':6} {'usage':>7} {'nets':>5} {'capacity':>9}   gcell (um)",
    ]
    hottest.sort(key=lambda item: (-item[0], -item[1], item[2], item[3]))
    for value, need, layer, index in hottest[:HOTTEST]:
        row, column = divmod(index, grid.nx)
        left, right = grid.column_edges(column)
        low, high = grid.row_edges(row)
        lines.append(f"{layer:6} {100 * value:6.1f}% {need:5d} {results[layer][1][index]:9.2f}   "
                     f"({left * um:.2f} {low * um:.2f}) ({right * um:.2f} {high * um:.2f})")
    lines += [
        "",
        f"Picture        {arguments.png}, {arguments.width} x {height} pixels",
        "Colour scale   dark blue 0 %, green 35 %, yellow 70 %, red 100 % and over,",
        "               dark grey for gcells closed in both directions",
        "Outlines       white for macros, grey for the die",
    ]
    try:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.report}: {error}")

    worst = max(layers, key=layer_usage.get)
    print(f"congestion: gcell {gcell * um:.3f} um, {grid.nx} x {grid.ny} gcells, "
          f"combined max {100 * max(usage, default=0):.0f}% with {over[2]} gcells over 100%, "
          f"busiest layer {worst} at {100 * layer_usage[worst]:.0f}%, "
          f"{time.time() - started:.1f} s, {arguments.png}")


if __name__ == "__main__":
    main()
