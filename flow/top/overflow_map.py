#!/usr/bin/env python3
"""Draw the router's global route overflow over the sites of the top level.

Usage: overflow_map.py DEF CONGESTION_REPORT PNG [LEF ...]

Partitions are grey, the rest of the strip black, and each gcell that the
router reports over capacity is yellow to red, red for a larger excess. The
east end of the corridor is drawn again below at three times the scale.
"""
import re
import struct
import sys
import zlib

SCALE = 2.0
MARGIN = 4
ZOOM_LENGTH = 228.0
ZOOM_HEIGHT = 30.0


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    blocks = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \)", text):
        if master in sizes:
            width, height = sizes[master]
            x0, y0 = float(x) / units, float(y) / units
            blocks.append((x0, y0, x0 + width, y0 + height))
    return die, blocks


def read_overflow(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    pattern = r"congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)"
    for excess, *corners in re.findall(pattern, text):
        box = tuple(float(v) for v in corners)
        cells[box] = cells.get(box, 0) + int(excess)
    return cells


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    def_path, report_path, png_path = argv[1:4]
    sizes = macro_sizes(argv[4:])
    die, blocks = read_def(def_path, sizes)
    overflow = read_overflow(report_path)

    # the whole strip, and below it the east end of the corridor at three times the scale
    overview = (die, SCALE)
    east_end = ((die[2] - ZOOM_LENGTH, die[1], die[2], die[1] + ZOOM_HEIGHT), 3 * SCALE)
    panels = []
    top = MARGIN
    for window, scale in (overview, east_end):
        panels.append((window, scale, top))
        top += int((window[3] - window[1]) * scale) + MARGIN
    width = int((die[2] - die[0]) * SCALE) + 2 * MARGIN
    height = top
    pixels = bytearray([40, 40, 40] * width * height)

    def fill(box, colour, grow=0):
        for window, scale, panel_top in panels:
            if box[2] <= window[0] or box[0] >= window[2] or box[3] <= window[1] or box[1] >= window[3]:
                continue
            panel_x1 = int((window[2] - window[0]) * scale) + MARGIN
            panel_y1 = panel_top + int((window[3] - window[1]) * scale)
            x0 = max(MARGIN, int((box[0] - window[0]) * scale) + MARGIN - grow)
            x1 = min(panel_x1, max(x0 + 1, int((box[2] - window[0]) * scale) + MARGIN + grow))
            y0 = max(panel_top, panel_top + int((window[3] - box[3]) * scale) - grow)
            y1 = min(panel_y1, max(y0 + 1, panel_top + int((window[3] - box[1]) * scale) + grow))
            for row in range(y0, y1):
                start = (row * width + x0) * 3
                pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    fill(die, (0, 0, 0))
    for box in blocks:
        fill(box, (110, 110, 110))
    for box, excess in sorted(overflow.items(), key=lambda item: item[1]):
        level = min(1.0, excess / 8.0)
        fill(box, (255, int(200 * (1 - level)), 0), grow=1)
    write_png(png_path, pixels, width, height)
    print(f"{png_path}: {width} x {height} pixels, {len(overflow)} gcells over capacity, "
          f"{sum(overflow.values())} tracks")


if __name__ == "__main__":
    main(sys.argv)
