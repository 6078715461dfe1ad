#!/usr/bin/env python3
"""Count the cells of a flat netlist by kind and threshold flavour.

Usage: cell_counts.py NETLIST [LEF ...]; the LEFs default to $LEFS.
"""
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def cell_sizes(lefs):
    sizes = {}
    name = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    skip = {"module", "input", "output", "wire", "assign", "inout", "endmodule", "reg"}
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in skip:
                yield match.group(1)


def main(argv):
    netlist = argv[1]
    lefs = argv[2:] or os.environ.get("LEFS", "").split()
    sizes = cell_sizes(lefs)
    counts = {}
    for cell in instances(netlist):
        counts[cell] = counts.get(cell, 0) + 1

    total = sum(counts.values())
    macros = {c: n for c, n in counts.items() if c.startswith("fake")}
    blocks = {c: n for c, n in counts.items() if c.startswith("pbc_")}
    taps = sum(n for c, n in counts.items() if c.startswith("TAPCELL"))
    # fill and decap cells of a routed netlist have no logic, and are counted apart
    fill = sum(n for c, n in counts.items() if c.startswith(("FILLER", "DECAP")))
    cells = {c: n for c, n in counts.items()
             if c not in macros and c not in blocks and not c.startswith(("TAPCELL", "FILLER", "DECAP"))}
    flops = sum(n for c, n in cells.items() if re.match(r"(DFF|SDF)", c))
    gates = sum(n for c, n in cells.items() if c.startswith("ICG"))
    ties = sum(n for c, n in cells.items() if c.startswith("TIE"))
    flavour = {}
    for c, n in cells.items():
        tag = c.rsplit("_", 1)[-1]
        flavour[tag] = flavour.get(tag, 0) + n
    area = sum(sizes.get(c, 0.0) * n for c, n in cells.items())
    macro_area = sum(sizes.get(c, 0.0) * n for c, n in macros.items())
    unknown = sorted(c for c in cells if c not in sizes)

    standard = sum(cells.values())
    print(f"instances {total}")
    print(f"standard_cells {standard}")
    print(f"macros {sum(macros.values())}")
    for block, number in sorted(blocks.items()):
        print(f"block {block} {number}")
    print(f"tap_cells {taps}")
    print(f"fill_cells {fill}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"tie_cells {ties}")
    for tag, name in FLAVOURS.items():
        share = 100.0 * flavour.get(tag, 0) / standard if standard else 0.0
        print(f"{name.lower()}_cells {flavour.get(tag, 0)} {share:.1f}%")
    print(f"cell_area_um2 {area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")
    if unknown:
        print("cells_without_size " + " ".join(unknown))
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
