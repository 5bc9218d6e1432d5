#!/usr/bin/env python3
# ==============================================================================
# drop_map.py -- static drop map of the top as a PNG
# ==============================================================================

import argparse
import csv
import re
import struct
import sys
import zlib

NETS = ("VDD", "VSS")
MARGIN = 24
GAP = 30
BAR_HEIGHT = 10
BACKGROUND = (64, 64, 64)
PAPER = (255, 255, 255)
INK = (0, 0, 0)

# 5 x 7 glyphs, one string a row, for the labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
}


def fail(message):
    sys.exit(f"drop_map: {message}")


# ------------------------------------------------------------------------------
# Drops
# ------------------------------------------------------------------------------

def read_drops(path, supply):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    drops = []
    for row in rows:
        try:
            x, y = float(row["X location"]), float(row["Y location"])
            drops.append((row["Instance"].replace("\\", ""), x, y, abs(float(row["Voltage"]) - supply) * 1e3))
        except (KeyError, TypeError, ValueError):
            fail(f"{path} has a row without location or voltage: {row}")
    if not drops:
        fail(f"{path} holds no instance")
    return drops


# Macros are drawn over their whole outline, read from the routed DEF.
def read_outlines(path, sizes):
    outlines = {}
    units = 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                outlines[match.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    return outlines


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and words[1] != "BLOCK":
                    macro = None
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def colour(value, limit):
    share = max(0.0, min(1.0, value / limit))
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 200)), (0.6, (90, 190, 60)), (0.8, (240, 210, 40)),
             (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def text(image, x, y, words, scale=2):
    for character in words:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            image[y + row * scale + dy][x + column * scale + dx] = INK
        x += 6 * scale


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00Generated by flow/drop_map.py from the sign-off drop maps"))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of each supply net from the sign-off maps.")
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="routed top, for the macro outlines")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro master, repeated")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD at the analysed corner, V")
    parser.add_argument("--limit", type=float, default=1.5, help="drop at the top of the colour scale, % of the supply")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels a um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drops = {net: read_drops(f"{args.ir}/{net}.voltage.csv", args.supply if net == "VDD" else 0.0) for net in NETS}
    outlines = read_outlines(args.def_path, read_sizes(args.lef))
    with open(args.def_path) as handle:
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", handle.read(1 << 20))
    if not die:
        fail(f"no DIEAREA in {args.def_path}")
    width_um, height_um = int(die.group(3)) / 1000, int(die.group(4)) / 1000

    limit_mv = args.limit / 100 * args.supply * 1e3
    panel_width, panel_height = round(width_um * args.scale), round(height_um * args.scale)
    width = panel_width + 2 * MARGIN
    height = MARGIN + 2 * (panel_height + GAP) + BAR_HEIGHT + 40
    image = [[PAPER] * width for _ in range(height)]

    for index, net in enumerate(NETS):
        top = MARGIN + index * (panel_height + GAP)
        for row in range(panel_height):
            image[top + row][MARGIN:MARGIN + panel_width] = [BACKGROUND] * panel_width
        worst = 0.0
        cells = {}
        for name, x, y, value in drops[net]:
            worst = max(worst, value)
            if name in outlines:
                continue
            key = (int(x * args.scale), int(y * args.scale))
            cells[key] = max(cells.get(key, 0.0), value)
        for name, x, y, value in drops[net]:
            if name in outlines:
                left, bottom, right, upper = (round(v * args.scale) for v in outlines[name])
                pixel = colour(value, limit_mv)
                for row in range(max(bottom, 0), min(upper, panel_height)):
                    image[top + panel_height - 1 - row][MARGIN + left:MARGIN + min(right, panel_width)] = \
                        [pixel] * (min(right, panel_width) - left)
        for (column, row), value in cells.items():
            if 0 <= column < panel_width and 0 <= row < panel_height:
                image[top + panel_height - 1 - row][MARGIN + column] = colour(value, limit_mv)
        text(image, MARGIN, top - 18, f"{net}   {worst:.2f} mV")

    # Colour scale from zero to the limit
    bar_top = MARGIN + 2 * (panel_height + GAP) - 8
    for column in range(panel_width):
        pixel = colour(column / (panel_width - 1) * limit_mv, limit_mv)
        for row in range(BAR_HEIGHT):
            image[bar_top + row][MARGIN + column] = pixel
    text(image, MARGIN, bar_top + BAR_HEIGHT + 6, "0")
    middle = f"{limit_mv / 2:.2f}"
    text(image, MARGIN + (panel_width - 12 * len(middle)) // 2, bar_top + BAR_HEIGHT + 6, middle)
    label = f"{limit_mv:.1f} mV"
    text(image, MARGIN + panel_width - 12 * len(label), bar_top + BAR_HEIGHT + 6, label)

    write_png(args.out, image)


if __name__ == "__main__":
    main()
