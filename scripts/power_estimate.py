#!/usr/bin/env python3
"""Macro clock pin power of release 2.0, estimated from the workload's activity counts.

    power_estimate.py COUNTS --liberty DIR --report RST --gate-counts TSV

Each clock pin of a macro toggles in every cycle in release 1.1. Release 2.0 puts a clock
gate on each pin, open in the cycles that access the port (gate per pin), and read ports are
further opened only when their data is used (qualification). Energies come from the TT
Liberty of the macros and of the gate cell; the figures of release 1.1 are those of its
sign-off. The report holds reStructuredText tables, and the gate counts file the cycles in
which each gate should be open on the workload.
"""
import argparse
import csv
import math
import os
import re
import sys

PERIOD_NS = 0.833
GATE_CELL = "ICGx4_ASAP7_75t_L"
GATE_LIBRARY = "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"

# the gate's clock input at the worst sink slew of the lanes' trial tree at TT, and its output
# into one macro clock pin (0.025 pF) with the wire left out
GATE_SLEW_PS = 36.1
GATE_LOAD_FF = 25.0

# release 1.1's sign-off on the workload at TT
RELEASE_LANE_MW = 76.29
RELEASE_PACKER_MW = 67.77
RELEASE_STRIP_MW = 471.4
LANES = 5

# the buffer beside each macro clock pin, which the gate replaces
PIN_BUFFER_MW = 0.024

GOAL_CEILING_MW = 400.0
GOAL_SAVING = 0.15

GATE_CLOSED = "(!ENA * !SE * !GCLK)"
GATE_OPEN_CLK = "(ENA * !GCLK) + (!ENA * SE * !GCLK)"
GATE_OPEN_GCLK = "(ENA) + (!ENA * SE)"


# Liberty groups as (name, arguments, attributes, children)
TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-!*\[\]]+|[{}():;,]')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        position += 1
        arguments = []
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
        attributes, children = {}, []
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                if tokens[position + 1] == ":":
                    value = tokens[position + 2]
                    attributes[tokens[position]] = value.strip('"')
                    position += 3
                    while tokens[position] != ";":
                        position += 1
                    position += 1
                else:
                    children.append(group())
            position += 1
        elif tokens[position] == ";":
            position += 1
        return name, arguments, attributes, children

    return group()


def cell_text(path, cell):
    with open(path) as library:
        text = library.read()
    start = re.search(r"cell\s*\(\s*%s\s*\)" % re.escape(cell), text)
    if not start:
        raise SystemExit(f"power-estimate: FAIL, no cell {cell} in {path}")
    depth, index = 0, text.index("{", start.end())
    for index in range(index, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    return text[start.start():index + 1]


def children(node, name):
    return [child for child in node[3] if child[0] == name]


def numbers(node, name):
    found = [child for child in node[3] if child[0] == name]
    if not found:
        return None
    return [[float(value) for value in row.split(",")] for row in found[0][1]]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            share = (x - axis[i]) / (axis[i + 1] - axis[i])
            return values[i] + share * (values[i + 1] - values[i])


def table_energy(table, slew, load=None):
    """Energy of one power table at a slew, and a load for a two-index table."""
    values = numbers(table, "values")
    first = numbers(table, "index_1")
    second = numbers(table, "index_2")
    if first is None:
        return values[0][0]
    if second is None:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        return interpolate(first[0], row, slew)
    rows = [interpolate(second[0], line, load) for line in values]
    return interpolate(first[0], rows, slew)


def pin(cell, name):
    for child in children(cell, "pin"):
        if child[1] == [name]:
            return child
    raise SystemExit(f"power-estimate: FAIL, no pin {name} in {cell[1][0]}")


def pin_energy(pin_node, slew, load=None, when=None):
    """Rise plus fall energy of a pin's internal power groups that hold in a state."""
    total = 0.0
    for group in children(pin_node, "internal_power"):
        if when is not None and group[2].get("when") != when:
            continue
        for edge in ("rise_power", "fall_power"):
            for table in children(group, edge):
                total += table_energy(table, slew, load)
    return total


def macro_pin_energy(liberty, macro, pin_name, cache={}):
    """Energy in pJ of one cycle (a rise and a fall) on a macro clock pin."""
    if macro not in cache:
        path = os.path.join(liberty, f"{macro}.lib")
        if not os.path.exists(path):
            raise SystemExit(f"power-estimate: FAIL, no Liberty {path}")
        with open(path) as library:
            cache[macro] = parse_liberty(library.read())
    cell = [child for child in cache[macro][3] if child[0] == "cell"][0]
    # the macro tables index the clock slew in ns and are flat over it
    return pin_energy(pin(cell, pin_name), 0.036)


def gate_energies(liberty):
    """Energy in pJ of one cycle of the gate cell, closed and open."""
    path = os.path.join(liberty, GATE_LIBRARY)
    if not os.path.exists(path):
        raise SystemExit(f"power-estimate: FAIL, no Liberty {path}")
    cell = parse_liberty(cell_text(path, GATE_CELL))
    clock = pin(cell, "CLK")
    output = pin(cell, "GCLK")
    closed = pin_energy(clock, GATE_SLEW_PS, when=GATE_CLOSED)
    opened = pin_energy(clock, GATE_SLEW_PS, when=GATE_OPEN_CLK) \
        + pin_energy(output, GATE_SLEW_PS, GATE_LOAD_FF, when=GATE_OPEN_GCLK)
    # a state string that no longer matches the library leaves a table out
    if not 0 < closed < opened:
        raise SystemExit(f"power-estimate: FAIL, {GATE_CELL} gives {closed:.3f} fJ closed and {opened:.3f} fJ open")
    return closed / 1000.0, opened / 1000.0


def read_counts(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    runs = [row for row in rows if row["item"] == "run"]
    if len(runs) != 1:
        raise SystemExit(f"power-estimate: FAIL, no run length in {path}")
    cycles = int(runs[0]["cycles"])
    lanes = {row["instance"]: int(row["cycles"]) for row in rows if row["item"] == "lane"}
    pins = []
    for row in rows:
        if row["item"] != "pin":
            continue
        count = {key: int(row[key]) if row[key] != "-" else 0
                 for key in ("read_accessed", "write_accessed", "read_used")}
        pins.append({"instance": row["instance"], "pin": row["pin"], "macro": row["macro"],
                     "accessed": count["read_accessed"] + count["write_accessed"],
                     "gated": count["read_used"] + count["write_accessed"]})
    return cycles, lanes, pins


def level_of(instance):
    found = re.match(r"dut\.g_lane\[(\d+)\]\.u_lane\.", instance)
    if found:
        return f"lane {found[1]}"
    return "packer" if instance.startswith("dut.u_packer.") else "top"


def short_name(instance):
    return re.sub(r"^dut\.(g_lane\[\d+\]\.u_lane|u_packer)\.", "", instance)


def estimate(pins, cycles, liberty):
    closed_energy, open_energy = gate_energies(liberty)
    for entry in pins:
        energy = macro_pin_energy(liberty, entry["macro"], entry["pin"])
        if energy <= 0:
            raise SystemExit(f"power-estimate: FAIL, no clock pin energy for {entry['macro']} {entry['pin']}")
        entry["energy_pj"] = energy
        full = energy / PERIOD_NS
        entry["before"] = full + PIN_BUFFER_MW
        entry["gate_saving"] = full * (cycles - entry["accessed"]) / cycles
        entry["qualify_saving"] = full * (entry["accessed"] - entry["gated"]) / cycles
        entry["gate_cost"] = (open_energy * entry["gated"]
                              + closed_energy * (cycles - entry["gated"])) / cycles / PERIOD_NS
        entry["buffer_saving"] = PIN_BUFFER_MW
        entry["after"] = full - entry["gate_saving"] - entry["qualify_saving"] + entry["gate_cost"]
    return closed_energy, open_energy


MEASURES = (("gate_saving", "gate per pin", -1), ("qualify_saving", "read qualification", -1),
            ("gate_cost", "clock gate cells", 1), ("buffer_saving", "pin buffers removed", -1))


def level_figures(pins):
    levels = {}
    for entry in pins:
        sums = levels.setdefault(level_of(entry["instance"]), {key: 0.0 for key, _, _ in MEASURES})
        for key, _, _ in MEASURES:
            sums[key] += entry[key]
    before = {"packer": RELEASE_PACKER_MW}
    before.update({f"lane {lane}": RELEASE_LANE_MW for lane in range(LANES)})
    top = RELEASE_STRIP_MW - RELEASE_PACKER_MW - LANES * RELEASE_LANE_MW
    strip = {key: sum(sums[key] for sums in levels.values()) for key, _, _ in MEASURES}
    figures = {}
    for name, sums in list(levels.items()) + [("strip", strip)]:
        start = RELEASE_STRIP_MW if name == "strip" else before[name]
        steps = [start]
        for key, _, sign in MEASURES:
            steps.append(steps[-1] + sign * sums[key])
        figures[name] = steps
    return figures, top


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ceiling(value):
    return math.ceil(value * 10 - 1e-9) / 10


def goals(figures):
    strip = figures["strip"][-1]
    saving = 1 - strip / RELEASE_STRIP_MW
    strip_goal = ceiling(strip) if saving > GOAL_SAVING else GOAL_CEILING_MW
    return saving, strip_goal


def report(pins, cycles, lanes, figures, top, energies):
    closed_energy, open_energy = energies
    out = []
    energy = sorted({round(entry["energy_pj"], 4) for entry in pins})
    out.append(f"workload: {cycles} cycles at {PERIOD_NS} ns")
    out.append(f"macro clock pin: {', '.join(f'{value:.3f}' for value in energy)} pJ a cycle (rise and fall)")
    out.append(f"{GATE_CELL}: {closed_energy * 1000:.3f} fJ a closed cycle, {open_energy * 1000:.3f} fJ an open one "
               f"(CLK at {GATE_SLEW_PS} ps, GCLK into {GATE_LOAD_FF} fF)")
    out.append(f"top's own: {top:.2f} mW")
    out.append("")
    for level in ["lane 0", "packer"] + [f"lane {lane}" for lane in range(1, LANES)]:
        rows = []
        for entry in pins:
            if level_of(entry["instance"]) != level:
                continue
            rows.append((short_name(entry["instance"]), entry["pin"], entry["accessed"], entry["gated"],
                         f"{entry['before']:.3f}", f"{entry['gate_saving']:.3f}", f"{entry['qualify_saving']:.3f}",
                         f"{entry['gate_cost'] * 1000:.1f}", f"{entry['after']:.3f}"))
        out.append(level)
        out.append("")
        out.append(rst_table(("port", "pin", "accessed", "gated", "1.1 (mW)", "gate (mW)", "qualify (mW)",
                              "gate cell (uW)", "2.0 (mW)"), rows))
        out.append("")
    header = ("measure", "lane 0 (mW)", "packer (mW)", "strip (mW)")
    names = ["release 1.1"] + [label for _, label, _ in MEASURES]
    rows = []
    for index, name in enumerate(names):
        row = [name]
        for level in ("lane 0", "packer", "strip"):
            steps = figures[level]
            if index == 0:
                row.append(f"{steps[0]:.2f}")
            else:
                row.append(f"{steps[index] - steps[index - 1]:+.2f}")
        rows.append(row)
    rows.append(["estimate"] + [f"{figures[level][-1]:.2f}" for level in ("lane 0", "packer", "strip")])
    out.append(rst_table(header, rows))
    out.append("")
    rows = [(level, f"{figures[level][0]:.2f}", f"{figures[level][-1]:.2f}", lanes.get(
        f"dut.g_lane[{level.split()[1]}].u_lane", "-") if level.startswith("lane") else "-")
        for level in [f"lane {lane}" for lane in range(LANES)] + ["packer", "strip"]]
    out.append(rst_table(("level", "1.1 (mW)", "2.0 (mW)", "cycles without a block"), rows))
    saving, strip_goal = goals(figures)
    out.append("")
    out.append(f"strip saving {saving * 100:.1f}%, goal {strip_goal:.1f} mW; lane 0 goal {ceiling(figures['lane 0'][-1]):.1f} mW, "
               f"packer goal {ceiling(figures['packer'][-1]):.1f} mW")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("counts")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--gate-counts", required=True)
    args = parser.parse_args()

    cycles, lanes, pins = read_counts(args.counts)
    if not pins:
        print(f"power-estimate: FAIL, no pins in {args.counts}")
        return 1
    energies = estimate(pins, cycles, args.liberty)
    figures, top = level_figures(pins)

    with open(args.report, "w") as out:
        out.write(report(pins, cycles, lanes, figures, top, energies))
    with open(args.gate_counts, "w") as out:
        out.write(f"# generated by scripts/power_estimate.py from the workload's activity counts "
                  f"({cycles} cycles); regenerate, never edit\n")
        out.write("instance\tpin\tgated\n")
        for entry in sorted(pins, key=lambda entry: (entry["instance"], entry["pin"])):
            out.write(f"{entry['instance']}\t{entry['pin']}\t{entry['gated']}\n")
    saving, strip_goal = goals(figures)
    print(f"power-estimate: strip {RELEASE_STRIP_MW:.1f} to {figures['strip'][-1]:.2f} mW ({saving * 100:.1f}% less), "
          f"lane 0 {figures['lane 0'][-1]:.2f} mW, packer {figures['packer'][-1]:.2f} mW; goals {strip_goal:.1f}, "
          f"{ceiling(figures['lane 0'][-1]):.1f} and {ceiling(figures['packer'][-1]):.1f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
