#!/usr/bin/env python3
"""Draw the cells around the reset synchronizer of a routed top as SVG.

Usage: eco_picture.py DEF OUT.svg LEF [LEF ...]

The new cells of the ECO are red and named, the synchronizer blue, other
logic grey and fill, decap and tap cells pale.
"""
import re
import sys

WINDOW = (12.0, 5.0)
SCALE = 60
NEW = re.compile(r"u_reset\.open|_open$")
SYNC = re.compile(r"u_reset\.u_sync\.")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def sizes(paths):
    found = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            found[name] = (float(width), float(height))
    return found


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*?\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            body):
        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units))
    if not cells:
        sys.exit(f"eco_picture: no placed components in {path}")
    return cells


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    size_of = sizes(argv[3:])
    cells = components(argv[1])
    sync = [c for c in cells if SYNC.match(c[0]) and c[1].startswith("DFFASR")]
    if not sync:
        sys.exit("eco_picture: no synchronizer flop")
    cx, cy = sync[-1][2], sync[-1][3]
    x0, y0 = cx - WINDOW[0] / 2, cy - WINDOW[1] / 2
    shapes = []
    labels = []
    for name, master, x, y in cells:
        if master not in size_of:
            continue
        width, height = size_of[master]
        if x + width < x0 or x > x0 + WINDOW[0] or y + height < y0 or y > y0 + WINDOW[1]:
            continue
        if NEW.search(name):
            colour = "#d62728"
            labels.append((name, x + width / 2, y + height / 2))
        elif SYNC.match(name):
            colour = "#1f77b4"
            labels.append((name, x + width / 2, y + height / 2))
        elif PHYSICAL.match(master):
            colour = "#eeeeee"
        else:
            colour = "#b0b0b0"
        px = (x - x0) * SCALE
        py = (y0 + WINDOW[1] - y - height) * SCALE
        shapes.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{width * SCALE:.1f}" '
                      f'height="{height * SCALE:.1f}" fill="{colour}" stroke="#555" stroke-width="0.5"/>')
    for name, x, y in labels:
        px = (x - x0) * SCALE
        py = (y0 + WINDOW[1] - y) * SCALE
        shapes.append(f'<text x="{px:.1f}" y="{py:.1f}" font-size="7" text-anchor="middle" '
                      f'font-family="sans-serif">{name.replace("$", "")}</text>')
    width, height = WINDOW[0] * SCALE, WINDOW[1] * SCALE
    with open(argv[2], "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>\n')
        out.write("\n".join(shapes) + "\n</svg>\n")
    new = sum(1 for name, _, _ in labels if NEW.search(name))
    print(f"eco_picture: {len(shapes) - len(labels)} cells drawn, {new} new ones named, window "
          f"{WINDOW[0]} by {WINDOW[1]} um at {cx:.3f} {cy:.3f}")
    return 0 if new else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
