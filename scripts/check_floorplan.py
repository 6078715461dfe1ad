#!/usr/bin/env python3
"""Hold each placed level to the floorplan and scan targets of the plan.

Usage: check_floorplan.py [--build DIR] [--level NAME ...] [--def LEVEL=FILE]
                          [--floorplan-def LEVEL=FILE] [--lef FILE ...] [--pending FILE]

Each level is read from build/LEVEL/floorplan/floorplan.def (the synthesized
cells after the scan swap, for the starting utilization) and
build/LEVEL/place/place.def (everything else). LEF sizes come from $LEFS, the
views of the partitions and --lef. A level that cannot be read fails.

A pending file lists known misses, a row each: LEVEL:RULE, two spaces, and the
figure and cause. A failed rule that a row names is printed as a miss and does not
fail the run; a row that names no failed rule fails it, since it must be removed.
"""
import argparse
import fnmatch
import os
import re
import sys

LEVELS = ("pbc_lane", "pbc_packer", "pbc")
SETTINGS = ("flow/settings.mk", "flow/top.mk")
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
SYNCHRONIZER_FIRST = re.compile(r"sync[^ ]*\.first")
TOP_WEST_PINS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(paths):
    values = {}
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read().replace("\\\n", " ") + "\n"
    for line in text.splitlines():
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match and "$(" not in match.group(2):
            values[match.group(1)] = match.group(2).strip()
    return values


def setting(values, name, level):
    return values.get(f"{name}_{level}", values.get(name))


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    masters[name]["pins"][pin]["rects"].append([float(w) for w in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    return [s.strip() for s in text[start.end():end].split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "layers": {"signal": set(), "supply": set()}}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        location = (float(place.group(2)) / unit, float(place.group(3)) / unit, place.group(4)) if place else None
        design["components"][words[1].replace("\\", "")] = {"master": words[2], "at": location}
    for entry in statements(text, "PINS"):
        name = entry.split()[1].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            design["layers"]["supply"].update(re.findall(r"\+ LAYER (M\d)", entry))
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            design["pins"][name] = None
            continue
        x0, y0, x1, y1 = (float(v) / unit for v in layer.groups()[1:])
        px, py = float(place.group(1)) / unit, float(place.group(2)) / unit
        design["pins"][name] = {"layer": layer.group(1), "box": (px + min(x0, x1), py + min(y0, y1),
                                                                  px + max(x0, x1), py + max(y0, y1))}
        design["layers"]["signal"].add(layer.group(1))
    for entry in statements(text, "NETS"):
        name = entry.split()[1].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        design["nets"][name] = connections
        design["layers"]["signal"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
    for entry in statements(text, "SPECIALNETS"):
        design["layers"]["supply"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
    return design


def box_of(component, masters):
    x, y, orient = component["at"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, epsilon=1e-3):
    return a[0] < b[2] - epsilon and b[0] < a[2] - epsilon and a[1] < b[3] - epsilon and b[1] < a[3] - epsilon


class Level:
    def __init__(self, name, values, masters, floorplan, placed):
        self.name = name
        self.values = values
        self.masters = masters
        self.floorplan = floorplan
        self.placed = placed
        self.results = []

    def get(self, name):
        return setting(self.values, name, self.name)

    def expect(self, rule, ok, detail):
        self.results.append((rule, ok, detail))

    def cells(self, design, placed=True):
        for name, component in design["components"].items():
            master = self.masters[component["master"]]
            if master["class"].startswith("CORE") and (component["at"] or not placed):
                yield name, component, master

    def blocks(self, design, kind):
        found = []
        for name, component in design["components"].items():
            if self.masters[component["master"]]["class"].startswith(kind) and component["at"]:
                found.append((name, component, box_of(component, self.masters)))
        return sorted(found, key=lambda entry: entry[2][0])

    def core(self, design):
        margin = float(self.get("CORE_MARGIN"))
        x0, y0, x1, y1 = design["die"]
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    def synthesized_area(self, exclude=()):
        area = 0.0
        for name, component, master in self.cells(self.floorplan, placed=False):
            if master["class"] == "CORE WELLTAP" or any(fnmatch.fnmatchcase(name, p) for p in exclude):
                continue
            area += master["size"][0] * master["size"][1]
        return area

    def check_utilization(self):
        target = float(self.get("CORE_UTILIZATION"))
        core = self.core(self.floorplan)
        if self.name == "pbc":
            blocks = self.blocks(self.floorplan, "BLOCK")
            region_x1 = blocks[0][2][0] - float(self.get("PARTITION_GAP"))
            rows = (region_x1 - core[0]) * (core[3] - core[1])
            cells = self.synthesized_area(self.get("CORRIDOR_CELLS").split())
            what = "distributor region"
        else:
            halo_x, halo_y = float(self.get("MACRO_HALO_X")), float(self.get("MACRO_HALO_Y"))
            rows = (core[2] - core[0]) * (core[3] - core[1])
            for _, _, box in self.blocks(self.floorplan, "BLOCK"):
                width, height = box[2] - box[0], box[3] - box[1]
                rows -= width * height + 2 * halo_x * height + 2 * halo_y * width
            cells = self.synthesized_area()
            what = "rows"
        share = cells / rows
        self.expect("utilization", abs(share - target) <= UTILIZATION_TOLERANCE,
                    f"{what} {100 * share:.1f}% full, target {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")

    def check_strip(self):
        die = self.placed["die"]
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        target = float(self.get("STRIP_ASPECT"))
        self.expect("strip aspect", abs(aspect - target) <= ASPECT_TOLERANCE * target,
                    f"{die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um, {aspect:.2f} to 1, "
                    f"target {target:g} within {100 * ASPECT_TOLERANCE:.0f}%")
        corridor = float(self.get("CORRIDOR_HEIGHT"))
        limit = float(self.get("PARTITION_GAP_LIMIT"))
        blocks = self.blocks(self.placed, "BLOCK")
        for name, _, box in blocks:
            self.expect("partition height", abs(box[1] - corridor) < 1e-3 and abs(box[3] - die[3]) < 1e-3,
                        f"{name} from y {box[1]:.3f} to {box[3]:.3f}, corridor {corridor} um, strip {die[3]} um")
        gaps = [(blocks[0][2][0] - float(self.get("PARTITION_GAP")), blocks[0][2][0])]
        for west, east in zip(blocks, blocks[1:]):
            width = east[2][0] - west[2][2]
            self.expect("gap", 0 < width <= limit, f"{width:.3f} um between {west[0]} and {east[0]}, limit {limit}")
            gaps.append((west[2][2], east[2][0]))
        intruders = [name for name, component, _ in self.cells(self.placed)
                     if any(overlaps(box_of(component, self.masters), (x0, corridor, x1, die[3])) for x0, x1 in gaps)]
        self.expect("gap cells", not intruders, f"{len(intruders)} top cells in the gaps {intruders[:3]}")

    def check_pins(self):
        die = self.placed["die"]
        wrong = []
        for name, pin in sorted(self.placed["pins"].items()):
            if pin is None:
                wrong.append(f"{name} unplaced")
                continue
            x0, y0, x1, y1 = pin["box"]
            north, south, west = abs(y1 - die[3]) < 1e-3, abs(y0 - die[1]) < 1e-3, abs(x0 - die[0]) < 1e-3
            if self.name != "pbc":
                ok = south
            elif name.startswith("tiler_"):
                ok = north and x1 <= min(0.25 * die[2], self.blocks(self.placed, "BLOCK")[0][2][0])
            elif name.startswith("l2_"):
                ok = south and x0 >= 0.75 * die[2]
            elif name == "clk":
                ok = west and y1 <= float(self.get("CORRIDOR_HEIGHT"))
            else:
                ok = west and name.split("[")[0] in TOP_WEST_PINS
            if not ok:
                wrong.append(f"{name} at ({x0:.3f}, {y0:.3f})")
        sides = ("south edge" if self.name != "pbc" else
                 "tiler north in the western quarter, L2 south in the eastern quarter, clock, reset and scan west")
        self.expect("pin side", not wrong, f"{len(self.placed['pins'])} pins, {sides}; wrong: {wrong[:4]}")

    def check_macros(self):
        core = self.core(self.placed)
        halo_x, halo_y = float(self.get("MACRO_HALO_X")), float(self.get("MACRO_HALO_Y"))
        room = halo_x + float(self.get("PIN_ROOM_DEPTH"))
        macros = self.blocks(self.placed, "BLOCK")
        for name, component, box in macros:
            orient = component["at"][2]
            master = self.masters[component["master"]]
            edges = [(r[0] + r[2]) / 2 for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
            pins_west = sum(edges) / len(edges) < master["size"][0] / 2
            faces_west = pins_west == (orient == "N")
            self.expect("macro orientation", orient in ("N", "FN"), f"{name} is {orient}")
            if faces_west:
                facing = [core[0]] + [b[2] for n, _, b in macros if b[2] <= box[0] and b[1] < box[3] and box[1] < b[3]]
                space = box[0] - max(facing)
            else:
                facing = [core[2]] + [b[0] for n, _, b in macros if b[0] >= box[2] and b[1] < box[3] and box[1] < b[3]]
                space = min(facing) - box[2]
            self.expect("macro pin edge", space >= room,
                        f"{name} faces {'west' if faces_west else 'east'} with {space:.1f} um before the next edge, at least {room}")
        self.check_halos(macros, halo_x, halo_y)

    def check_halos(self, macros, halo_x, halo_y):
        for name, _, box in macros:
            keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            inside = [cell for cell, component, _ in self.cells(self.placed) if overlaps(box_of(component, self.masters), keep_out)]
            self.expect("halo", not inside, f"{len(inside)} cells within the halo of {name} {inside[:3]}")

    def check_layers(self):
        top = "M7" if self.name == "pbc" else "M6"
        highest = lambda layers: max(layers, key=LAYER_ORDER.index) if layers else "none"
        signal = self.placed["layers"]["signal"]
        supply = self.placed["layers"]["supply"]
        self.expect("signal layers", all(LAYER_ORDER.index(l) <= LAYER_ORDER.index(top) for l in signal),
                    f"signals up to {highest(signal)}, limit {top}")
        if self.name == "pbc":
            self.expect("supply layers", {"M8", "M9"} <= supply, f"supply straps on {' '.join(sorted(supply))}")
            layers = self.get("SIGNAL_LAYERS").split("-")
            self.expect("signal layers", LAYER_ORDER.index(layers[1]) <= LAYER_ORDER.index(top),
                        f"the flow routes signals on {self.get('SIGNAL_LAYERS')}")
        else:
            self.expect("supply layers", all(LAYER_ORDER.index(l) <= LAYER_ORDER.index(top) for l in supply),
                        f"supply up to {highest(supply)}, limit {top}")

    def check_chains(self):
        components = self.placed["components"]
        pin_net = {}
        for net, connections in self.placed["nets"].items():
            for connection in connections:
                pin_net[connection] = net

        def kind(inst):
            master = components[inst]["master"]
            if master.startswith("SDF"):
                return "flop"
            if re.match(r"(CK)?(BUF|INV)|HB", master):
                return "buffer"
            return "block" if self.masters[master]["class"].startswith("BLOCK") else "other"

        def sinks(net, seen):
            found = []
            for inst, pin in self.placed["nets"].get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                elif kind(inst) == "flop" and pin == "SI":
                    found.append(("flop", inst))
                elif kind(inst) == "block" and pin.startswith("scan_in"):
                    found.append(("block", inst, pin))
                elif kind(inst) == "buffer" and pin == "A" and inst not in seen:
                    seen.add(inst)
                    found += sinks(pin_net.get((inst, "Y")), seen)
            return found

        chains = int(self.get("SCAN_CHAINS"))
        starts = sorted(p for p in self.placed["pins"] if p.startswith("scan_in"))
        self.expect("chain count", len(starts) == chains, f"{len(starts)} scan inputs, {chains} chains planned")
        visited = set()
        for start in starts:
            net, length, last, end = pin_net.get(("PIN", start)), 0, None, None
            while net is not None:
                found = sinks(net, set())
                if len(found) != 1:
                    end = f"{len(found)} chain loads on net {net}"
                    break
                step = found[0]
                if step[0] == "port":
                    end = step[1]
                    break
                if step[0] == "block":
                    net = pin_net.get((step[1], step[2].replace("scan_in", "scan_out")))
                    continue
                if step[1] in visited:
                    end = f"a loop at {step[1]}"
                    break
                visited.add(step[1])
                length += 1
                last = step[1]
                net = pin_net.get((step[1], "QN"))
            ok = end is not None and end.startswith("scan_out")
            self.expect("chain", ok, f"{start} runs through {length} flops to {end}")
            if last and SYNCHRONIZER_FIRST.search(last):
                self.expect("chain end", False, f"{start} ends on the synchronizer stage {last}")
        flops = {name for name in components if kind(name) == "flop"}
        missing = sorted(flops - visited)
        self.expect("chain cover", not missing, f"{len(visited)} of {len(flops)} scan flops on a chain {missing[:3]}")

    def run(self):
        self.check_utilization()
        if self.name == "pbc":
            self.check_strip()
            self.check_halos(self.blocks(self.placed, "BLOCK"), float(self.get("BLOCK_HALO")), float(self.get("BLOCK_HALO")))
        else:
            self.check_macros()
        self.check_pins()
        self.check_layers()
        self.check_chains()
        return self.results


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--floorplan-def", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "floorplan.pending"))
    args = parser.parse_args(argv[1:])

    pending = {}
    if os.path.exists(args.pending):
        with open(args.pending) as rows:
            for line in rows:
                if not line.strip() or line.startswith("#"):
                    continue
                key, _, reason = line.rstrip("\n").partition("  ")
                if not reason.strip() or ":" not in key:
                    print(f"FAIL pending row unread: {line.rstrip()}")
                    return 1
                pending[key] = reason.strip()
    used = set()

    values = read_settings(SETTINGS)
    overrides = {"place": dict(a.split("=", 1) for a in args.defs), "floorplan": dict(a.split("=", 1) for a in args.floorplan_def)}
    lefs = os.environ.get("LEFS", "").split() + args.lef
    for level in ("pbc_lane", "pbc_packer"):
        view = os.path.join(args.build, level, "views", f"{level}.lef")
        if os.path.exists(view) and not any(os.path.basename(l) == f"{level}.lef" for l in lefs):
            lefs.append(view)
    masters = read_lefs(lefs)

    passed = failed = 0
    for level in args.level or LEVELS:
        files = {stage: overrides[stage].get(level, os.path.join(args.build, level, stage, f"{stage}.def"))
                 for stage in ("floorplan", "place")}
        try:
            results = Level(level, values, masters, read_def(files["floorplan"]), read_def(files["place"])).run()
        except (OSError, KeyError, IndexError, ValueError, TypeError, AttributeError) as error:
            results = [("level", False, f"cannot be checked from {files['place']}: {type(error).__name__} {error}")]
        for rule, ok, detail in results:
            key = f"{level}:{rule}"
            if not ok and key in pending:
                print(f"MISS {level} {rule}: {detail} (listed: {pending[key]})")
                used.add(key)
                continue
            print(f"{'PASS' if ok else 'FAIL'} {level} {rule}: {detail}")
            passed += ok
            failed += not ok
    for key in pending:
        level = key.split(":", 1)[0]
        if key not in used and (not args.level or level in args.level):
            print(f"FAIL pending row {key} names no failed rule and must be removed")
            failed += 1
    print(f"floorplan: {passed} passed, {failed} failed, {len(used)} listed misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
