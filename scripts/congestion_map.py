#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np


class InputError(Exception):
    pass


def read_grid(path):
    values = {}
    tracks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if key == "tracks":
                    tracks[fields[1]] = (fields[2], np.array([int(v) for v in fields[3:]], dtype=np.int64))
                elif key in ("units", "die", "gcell_x", "gcell_y"):
                    values[key] = [int(v) for v in fields[1:]]
                elif key != "database":
                    raise ValueError
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
    for key in ("units", "die", "gcell_x", "gcell_y"):
        if key not in values:
            raise InputError(f"{path}: no '{key}' line")
    if len(values["die"]) != 4 or not tracks:
        raise InputError(f"{path}: the die needs four numbers and at least one layer needs tracks")
    gcell_x = np.array(values["gcell_x"], dtype=np.int64)
    gcell_y = np.array(values["gcell_y"], dtype=np.int64)
    for name, (direction, counts) in tracks.items():
        lines = gcell_y if direction == "H" else gcell_x
        if direction not in ("H", "V") or len(counts) != len(lines):
            raise InputError(f"{path}: layer {name} has {len(counts)} track counts for {len(lines)} gcells "
                             f"in direction {direction}")
    return values["units"][0], values["die"], gcell_x, gcell_y, tracks


def read_guides(path, layers, die):
    net_ids, layer_ids, boxes = [], [], []
    layer_index = {name: index for index, name in enumerate(layers)}
    net = -1
    expect = "name"
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if expect == "name" and len(fields) == 1 and fields[0] not in "()":
                net += 1
                expect = "open"
                continue
            if expect == "open" and fields == ["("]:
                expect = "box"
                continue
            if expect == "box" and fields == [")"]:
                expect = "name"
                continue
            if expect != "box" or len(fields) != 5:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                box = [int(v) for v in fields[:4]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            if fields[4] not in layer_index:
                raise InputError(f"{path}:{number}: unknown layer {fields[4]}")
            if box[0] > box[2] or box[1] > box[3] or box[0] < die[0] or box[1] < die[1] \
                    or box[2] > die[2] or box[3] > die[3]:
                raise InputError(f"{path}:{number}: box {' '.join(fields[:4])} is not inside the die")
            net_ids.append(net)
            layer_ids.append(layer_index[fields[4]])
            boxes.append(box)
    if expect != "name":
        raise InputError(f"{path}: the guides of the last net are not closed")
    if not boxes:
        raise InputError(f"{path}: no guide boxes")
    return net + 1, np.array(net_ids, dtype=np.int64), np.array(layer_ids, dtype=np.int64), \
        np.array(boxes, dtype=np.int64)


def gcell_usage(net_ids, layer_ids, boxes, gcell_x, gcell_y, layer_count):
    # a net counts once in a gcell of a layer, however many of its boxes overlap there
    width, height = len(gcell_x), len(gcell_y)
    x0 = np.searchsorted(gcell_x, boxes[:, 0], "right") - 1
    y0 = np.searchsorted(gcell_y, boxes[:, 1], "right") - 1
    x1 = np.maximum(np.searchsorted(gcell_x, boxes[:, 2], "left") - 1, x0)
    y1 = np.maximum(np.searchsorted(gcell_y, boxes[:, 3], "left") - 1, y0)
    spans_x = x1 - x0 + 1
    sizes = spans_x * (y1 - y0 + 1)
    owner = np.repeat(np.arange(len(boxes)), sizes)
    offset = np.arange(sizes.sum()) - np.repeat(np.cumsum(sizes) - sizes, sizes)
    column = x0[owner] + offset % spans_x[owner]
    row = y0[owner] + offset // spans_x[owner]
    cell = (layer_ids[owner] * width + column) * height + row
    keys = np.unique(net_ids[owner] * (layer_count * width * height) + cell)
    counts = np.bincount(keys % (layer_count * width * height), minlength=layer_count * width * height)
    return counts.reshape(layer_count, width, height)


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[master] = (float(fields[1]), float(fields[3].rstrip(";")))
    return sizes


def read_macros(path, sizes, units):
    macros = []
    def_units = None
    statement = ""
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as text:
        for line in text:
            if not inside:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    def_units = int(fields[3])
                elif fields[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.split()[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if ";" not in line:
                continue
            found = pattern.search(statement)
            statement = ""
            if not found or not found.group(2).startswith("fakeram"):
                continue
            name, master, x, y, orientation = found.groups()
            if master not in sizes:
                raise InputError(f"{path}: macro {name} is a {master}, which no LEF given describes")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            scale = units / (def_units or units)
            x, y = int(x) * scale, int(y) * scale
            macros.append((name, x, y, x + width * units, y + height * units))
    if not macros:
        raise InputError(f"{path}: no fakeram macro among the components")
    return macros


def tile_demand(usage, tracks, layers, chosen, gcell_x, gcell_y, die, tile):
    width, height = len(gcell_x), len(gcell_y)
    centres_x = (gcell_x + np.append(gcell_x[1:], die[2])) / 2
    centres_y = (gcell_y + np.append(gcell_y[1:], die[3])) / 2
    columns = ((centres_x - die[0]) // tile).astype(np.int64)
    rows = ((centres_y - die[1]) // tile).astype(np.int64)
    shape = (columns.max() + 1, rows.max() + 1)
    used = np.zeros(width * height)
    capacity = np.zeros(width * height)
    for name in chosen:
        direction, counts = tracks[name]
        used += usage[layers.index(name)].ravel()
        grid = np.broadcast_to(counts[None, :] if direction == "H" else counts[:, None], (width, height))
        capacity += grid.ravel()
    tiles = (columns[:, None] * shape[1] + rows[None, :]).ravel()
    used = np.bincount(tiles, used, shape[0] * shape[1]).reshape(shape)
    capacity = np.bincount(tiles, capacity, shape[0] * shape[1]).reshape(shape)
    demand = np.divide(used, capacity, out=np.zeros(shape), where=capacity > 0)
    return used, capacity, demand


# 5 x 7 glyphs, one bit a pixel, top row first
GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03), ".": (0, 0, 0, 0, 0, 0x0C, 0x0C),
    ",": (0, 0, 0, 0, 0x0C, 0x04, 0x08), ":": (0, 0x0C, 0x0C, 0, 0x0C, 0x0C, 0),
    "-": (0, 0, 0, 0x1F, 0, 0, 0), "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08), "/": (0, 0x01, 0x02, 0x04, 0x08, 0x10, 0),
    "=": (0, 0, 0x1F, 0, 0x1F, 0, 0), "_": (0, 0, 0, 0, 0, 0, 0x1F), ">": (0x08, 0x04, 0x02, 0x01, 0x02, 0x04, 0x08),
    " ": (0, 0, 0, 0, 0, 0, 0),
}
STOPS = np.array([0.0, 0.25, 0.5, 0.75, 1.0])
COLOURS = np.array([(20, 24, 90), (30, 110, 220), (40, 190, 120), (245, 200, 30), (215, 30, 30)], dtype=float)
OVER = (255, 0, 255)


def colour(values):
    clipped = np.clip(values, 0.0, 1.0)
    rgb = np.stack([np.interp(clipped, STOPS, COLOURS[:, channel]) for channel in range(3)], axis=-1)
    rgb[values > 1.0] = OVER
    return rgb.astype(np.uint8)


def text(image, x, y, string, scale=2, ink=(0, 0, 0)):
    for character in string.upper():
        rows = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = ink
        x += 6 * scale


def rectangle(image, left, top, right, bottom, ink, thickness=2):
    height, width = image.shape[:2]
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    image[top:top + thickness, left:right + 1] = ink
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = ink
    image[top:bottom + 1, left:left + thickness] = ink
    image[top:bottom + 1, right - thickness + 1:right + 1] = ink


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def draw(path, panels, die, units, tile, macros, title, pixels_per_um):
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    panel_width = int(round(die_width * pixels_per_um))
    panel_height = int(round(die_height * pixels_per_um))
    margin, header, footer = 20, 60, 80
    width = max(margin + len(panels) * (panel_width + margin), 800)
    height = header + panel_height + footer
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    text(image, margin, 10, title)

    for index, (label, demand) in enumerate(panels):
        left = margin + index * (panel_width + margin)
        top = header
        text(image, left, header - 22, label)
        pixel_x = (np.arange(panel_width) + 0.5) / pixels_per_um
        pixel_y = die_height - (np.arange(panel_height) + 0.5) / pixels_per_um
        columns = np.minimum((pixel_x // (tile / units)).astype(int), demand.shape[0] - 1)
        rows = np.minimum((pixel_y // (tile / units)).astype(int), demand.shape[1] - 1)
        image[top:top + panel_height, left:left + panel_width] = colour(demand[columns[None, :], rows[:, None]])
        for _, x0, y0, x1, y1 in macros:
            rectangle(image,
                      left + int(round((x0 - die[0]) / units * pixels_per_um)),
                      top + int(round((die[3] - y1) / units * pixels_per_um)),
                      left + int(round((x1 - die[0]) / units * pixels_per_um)) - 1,
                      top + int(round((die[3] - y0) / units * pixels_per_um)) - 1,
                      (255, 255, 255))
        rectangle(image, left - 1, top - 1, left + panel_width, top + panel_height, (0, 0, 0), 1)

    # legend strip, 0 to 100%, and the colour of tiles above 100%
    strip_left, strip_top = margin, header + panel_height + 16
    strip_width = min(600, width - 2 * margin - 120)
    ramp = colour(np.linspace(0.0, 1.0, strip_width))
    image[strip_top:strip_top + 18, strip_left:strip_left + strip_width] = ramp[None, :, :]
    rectangle(image, strip_left - 1, strip_top - 1, strip_left + strip_width, strip_top + 18, (0, 0, 0), 1)
    for percent in range(0, 101, 25):
        x = strip_left + int(round(percent / 100 * (strip_width - 1)))
        image[strip_top + 18:strip_top + 24, x] = (0, 0, 0)
        label = f"{percent}%"
        text(image, max(x - len(label) * 6, 0), strip_top + 28, label)
    over_left = strip_left + strip_width + 30
    image[strip_top:strip_top + 18, over_left:over_left + 24] = OVER
    text(image, over_left + 32, strip_top + 2, ">100%")
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description="track demand of the global-route guides, by tile")
    parser.add_argument("guides")
    parser.add_argument("grid", help="die, gcell lines and tracks per gcell, as congestion_guides.tcl writes them")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF for the macro outlines")
    parser.add_argument("--lef", action="append", help="macro LEF, once for each master (default: the kit's sram LEFs)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--csv", help="tile table (default: the PNG name with .csv)")
    parser.add_argument("--tile", type=float, default=5.0, help="tile edge in um")
    parser.add_argument("--horizontal", default="M2,M4,M6")
    parser.add_argument("--vertical", default="M3,M5,M7")
    parser.add_argument("--scale", type=float, help="pixels per um (default: 675 pixels across the die)")
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    kit = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = options.lef or [f"{kit}/lef/fakeram_256x128.lef", f"{kit}/lef/fakeram7_256x34.lef"]
    csv_path = options.csv or os.path.splitext(options.png)[0] + ".csv"
    summary_path = os.path.splitext(options.png)[0] + ".txt"
    if options.tile <= 0:
        raise InputError("the tile edge must be positive")

    units, die, gcell_x, gcell_y, tracks = read_grid(options.grid)
    layers = sorted(tracks)
    directions = {"horizontal": options.horizontal.split(","), "vertical": options.vertical.split(",")}
    for side, names in directions.items():
        for name in names:
            if name not in tracks:
                raise InputError(f"{options.grid}: no tracks for {side} layer {name}")
            if tracks[name][0] != side[0].upper():
                raise InputError(f"{options.grid}: layer {name} runs {tracks[name][0]}, not {side}")
    nets, net_ids, layer_ids, boxes = read_guides(options.guides, layers, die)
    usage = gcell_usage(net_ids, layer_ids, boxes, gcell_x, gcell_y, len(layers))
    macros = read_macros(options.def_file, read_macro_sizes(lefs), units)

    tile = options.tile * units
    results = {side: tile_demand(usage, tracks, layers, names, gcell_x, gcell_y, die, tile)
               for side, names in directions.items()}
    shape = results["horizontal"][2].shape

    with open(csv_path, "w") as csv:
        csv.write("column,row,x0_um,y0_um,x1_um,y1_um,horizontal_used,horizontal_tracks,horizontal_percent,"
                  "vertical_used,vertical_tracks,vertical_percent\n")
        for column in range(shape[0]):
            for row in range(shape[1]):
                x0 = (die[0] + column * tile) / units
                y0 = (die[1] + row * tile) / units
                x1 = min(die[0] + (column + 1) * tile, die[2]) / units
                y1 = min(die[1] + (row + 1) * tile, die[3]) / units
                cells = [f"{column}", f"{row}", f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}"]
                for side in ("horizontal", "vertical"):
                    used, capacity, demand = results[side]
                    cells += [f"{used[column, row]:.0f}", f"{capacity[column, row]:.0f}",
                              f"{100 * demand[column, row]:.1f}"]
                csv.write(",".join(cells) + "\n")

    lines = [f"guides {options.guides}: {nets} nets, {len(boxes)} boxes",
             f"tiles of {options.tile:g} x {options.tile:g} um, {shape[0]} x {shape[1]}"]
    peaks = {}
    for side, names in directions.items():
        used, capacity, demand = results[side]
        order = np.argsort(demand, axis=None)[::-1][:5]
        lines.append(f"{side} ({' '.join(names)}): mean {100 * used.sum() / capacity.sum():.1f}%, "
                     f"highest tiles:")
        for rank, flat in enumerate(order):
            column, row = np.unravel_index(flat, shape)
            x0, y0 = (die[0] + column * tile) / units, (die[1] + row * tile) / units
            x1, y1 = min(x0 + options.tile, die[2] / units), min(y0 + options.tile, die[3] / units)
            lines.append(f"  {100 * demand[column, row]:5.1f}%  tile ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um")
            if rank == 0:
                peaks[side] = (100 * demand[column, row], (x0 + x1) / 2, (y0 + y1) / 2)
    side = max(peaks, key=lambda name: peaks[name][0])
    lines.append(f"peak {peaks[side][0]:.1f}% ({side}) in the tile centred at "
                 f"({peaks[side][1]:.1f}, {peaks[side][2]:.1f}) um")
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    title = f"{options.title}  " if options.title else ""
    title += f"guide demand, {options.tile:g} um tiles, peak {peaks[side][0]:.1f}% {side}"
    panels = [(f"horizontal {' '.join(directions['horizontal'])}: peak {peaks['horizontal'][0]:.1f}% "
               f"at ({peaks['horizontal'][1]:.1f}, {peaks['horizontal'][2]:.1f}) um", results["horizontal"][2]),
              (f"vertical {' '.join(directions['vertical'])}: peak {peaks['vertical'][0]:.1f}% "
               f"at ({peaks['vertical'][1]:.1f}, {peaks['vertical'][2]:.1f}) um", results["vertical"][2])]
    scale = options.scale or 675 * units / (die[2] - die[0])
    draw(options.png, panels, die, units, tile, macros, title, scale)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"congestion_map: FAIL {error}", file=sys.stderr)
        sys.exit(1)
