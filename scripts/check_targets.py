#!/usr/bin/env python3
"""Hold the routed strip to the plan's targets that sign-off does not measure.

Usage:
  check_targets.py CHECK [--pending FILE] [--arrival FILE] INPUT...
  check_targets.py clock REPORT...        flat arrival, insertion, skew, partition spread, trunk and taps (flow/flat_timing.tcl reports)
  check_targets.py flat REPORT...         flat setup and hold, and every boundary hop's hold
  check_targets.py hold-share SUMMARY...  hold cells as a share of cell area (final summaries)
  check_targets.py slvt NETLIST...        SLVT cells as a share of standard cells

Each item prints PASS or FAIL with its figure. A file that is missing, or
that lacks a line the check needs, fails; the exit status is 1 on any FAIL.
A pending file lists known misses, a row each: CHECK:ITEM and the reason,
where ITEM is a pattern for the text before the item's first colon. A
listed miss prints as OPEN and does not fail; a row of this check that
matches no miss fails, so that a row outlives no miss.
"""
import fnmatch
import os
import re
import subprocess
import sys

# targets of the plan and the requirements
INSERTION_LIMIT_PS = 650.0
SKEW_LIMIT_PS = 120.0
HOLD_SHARE_LIMIT_PCT = 7.0
SLVT_LIMIT_PCT = 32.0
LATEST_SINK_PLAN_PS = {"SS": 630.0}
# partition insertion published for SS, held within the tolerance in the strip: the first
# pattern that matches a partition's instance gives its figure
PUBLISHED_INSERTION_PS = {"SS": [("g_lane_*", 230.0), ("*", 245.0)]}
INSERTION_TOLERANCE_PS = 15.0
# spread of the sinks inside each partition, at every corner
PARTITION_SPREAD_PS = 40.0
# the strip's mean arrival, held to its published figure at every corner, and the
# trunk to the published figure less the partition's, at SS
ARRIVAL_TOLERANCE_PS = 15.0
TAP_TOLERANCE_PS = 10.0
ARRIVAL_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "pbc_arrival.tcl")
# the hold cell rule that the flow's summaries count by
HOLD_RULE_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "hold_cells.tcl")

NUMBER = r"(-?\d+(?:\.\d+)?)"


class Checker:
    def __init__(self, pending=None):
        self.failures = 0
        self.pending = pending or []
        self.used = set()

    def item(self, ok, text):
        if not ok:
            name = text.split(":", 1)[0]
            for index, (pattern, reason) in enumerate(self.pending):
                if fnmatch.fnmatchcase(name, pattern):
                    self.used.add(index)
                    print(f"OPEN {text} [open: {reason}]")
                    return
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1

    def finish(self, path):
        for index, (pattern, reason) in enumerate(self.pending):
            if index not in self.used:
                self.item(False, f"{path}: pending row '{pattern}' matches no miss and must be removed")


def read_pending(path, check):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^([\w-]+):(.+?)\s{2,}(\S.*)$", line)
            if not match:
                raise ValueError(f"{path}:{number}: not a row (CHECK:ITEM, two spaces, reason)")
            if match.group(1) == check:
                rows.append((match.group(2), match.group(3)))
    return rows


def read(checker, path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        checker.item(False, f"{path}: cannot be read ({error.strerror})")
        return None


def header(checker, path, text):
    match = re.search(r"^mode (\S+) corner (\S+)$", text, re.M)
    if not match:
        checker.item(False, f"{path}: no mode and corner line")
        return None
    return f"{match.group(1)} {match.group(2)}"


def read_arrival(checker, path):
    text = read(checker, path)
    if text is None:
        return None
    match = re.search(r"^set published_arrival \{([^}]*)\}$", text, re.M)
    words = match.group(1).split() if match else []
    if not words or len(words) % 2 or not all(re.fullmatch(NUMBER, word) for word in words[1::2]):
        checker.item(False, f"{path}: no published arrival line")
        return None
    return {corner: float(value) for corner, value in zip(words[::2], words[1::2])}


def check_clock(checker, paths, arrival_path=ARRIVAL_FILE):
    published_arrival = read_arrival(checker, arrival_path)
    pattern = re.compile(rf"^insertion (\S+)\s+pins\s+(\d+)\s+min\s+{NUMBER}\s+mean\s+{NUMBER}\s+max\s+{NUMBER}\s+spread\s+{NUMBER} ps$", re.M)
    for path in paths:
        text = read(checker, path)
        if text is None:
            continue
        label = header(checker, path, text)
        if label is None:
            continue
        corner = label.split()[-1]
        levels = {m.group(1): m for m in pattern.finditer(text)}
        if "all" not in levels or "top" not in levels:
            checker.item(False, f"{label}: insertion lines for the whole strip or the top are missing")
            continue
        whole = levels["all"]
        checker.item(float(whole.group(5)) <= INSERTION_LIMIT_PS,
                     f"{label} insertion: latest sink {whole.group(5)} ps (at most {INSERTION_LIMIT_PS:.0f})")
        if corner in LATEST_SINK_PLAN_PS:
            checker.item(float(whole.group(5)) <= LATEST_SINK_PLAN_PS[corner],
                         f"{label} latest sink: {whole.group(5)} ps (plan at most {LATEST_SINK_PLAN_PS[corner]:.0f})")
        checker.item(float(whole.group(6)) <= SKEW_LIMIT_PS,
                     f"{label} skew: spread {whole.group(6)} ps over {whole.group(2)} sinks (at most {SKEW_LIMIT_PS:.0f})")
        if published_arrival is not None:
            if corner not in published_arrival:
                checker.item(False, f"{label} mean arrival: no published figure for {corner}")
            else:
                target = published_arrival[corner]
                checker.item(abs(float(whole.group(4)) - target) <= ARRIVAL_TOLERANCE_PS,
                             f"{label} mean arrival: {whole.group(4)} ps over every sink "
                             f"(published {target:.1f} within {ARRIVAL_TOLERANCE_PS:.0f})")
        trunks = re.findall(rf"^trunk (\S+)\s+pin\s+{NUMBER} ps partition mean\s+{NUMBER} ps$", text, re.M)
        if not trunks:
            checker.item(False, f"{label}: no trunk lines")
            continue
        partitions = sorted(level for level in levels if level not in ("top", "all"))
        if sorted(inst for inst, pin, inside in trunks) != partitions:
            checker.item(False, f"{label}: trunk lines for {len(trunks)} partitions, insertion lines for {len(partitions)}")
        figures = PUBLISHED_INSERTION_PS.get(corner)
        for inst, pin, inside in trunks:
            published = None
            if figures is not None:
                published = next((figure for pattern, figure in figures if fnmatch.fnmatchcase(inst, pattern)), None)
                if published is None:
                    checker.item(False, f"{label} insertion of {inst}: no published figure")
            if published is not None:
                checker.item(abs(float(inside) - published) <= INSERTION_TOLERANCE_PS,
                             f"{label} insertion of {inst}: mean {inside} ps from its clock pin "
                             f"(published {published:.0f} within {INSERTION_TOLERANCE_PS:.0f})")
                if published_arrival is not None and corner in published_arrival:
                    derived = published_arrival[corner] - published
                    checker.item(abs(float(pin) - derived) <= ARRIVAL_TOLERANCE_PS,
                                 f"{label} trunk to {inst}: {pin} ps (published arrival less the partition's, "
                                 f"{derived:.1f} within {ARRIVAL_TOLERANCE_PS:.0f}); partition behind it {inside} ps")
        far = [float(pin) for inst, pin, inside in trunks if "packer" in inst]
        if len(far) != 1:
            checker.item(False, f"{label}: no single far tap (the packer's clock pin) among the trunk lines")
        else:
            for inst, pin, inside in trunks:
                checker.item(abs(float(pin) - far[0]) <= TAP_TOLERANCE_PS,
                             f"{label} tap of {inst}: {pin} ps against the far tap's {far[0]:.1f} "
                             f"(within {TAP_TOLERANCE_PS:.0f})")
        for level in partitions:
            match = levels[level]
            checker.item(float(match.group(6)) <= PARTITION_SPREAD_PS,
                         f"{label} spread of {level}: {match.group(6)} ps over {match.group(2)} sinks "
                         f"(at most {PARTITION_SPREAD_PS:.0f})")
        for level, match in sorted(levels.items()):
            print(f"  {label} {level}: mean {match.group(4)} ps, spread {match.group(6)} ps")


def check_flat(checker, paths):
    for path in paths:
        text = read(checker, path)
        if text is None:
            continue
        label = header(checker, path, text)
        if label is None:
            continue
        for kind in ("setup", "hold"):
            match = re.search(rf"^{kind} worst {NUMBER} ps total {NUMBER} ps$", text, re.M)
            if not match:
                checker.item(False, f"{label}: no {kind} line")
                continue
            checker.item(float(match.group(1)) >= 0.0,
                         f"{label} {kind}: worst {match.group(1)} ps, total {match.group(2)} ps")
        hops = re.findall(rf"^hold (into|out of|\S+ to) (\S+): (?:{NUMBER} ps (\S+) -> (\S+)|none)$", text, re.M)
        lines = [line for line in text.splitlines() if line.startswith("hold ") and not line.startswith("hold worst")]
        if not hops or len(hops) != len(lines):
            checker.item(False, f"{label}: boundary hold lines missing or unread ({len(hops)} of {len(lines)})")
            continue
        worst = min((float(hop[2]) for hop in hops if hop[2]), default=None)
        checker.item(worst is not None and worst >= 0.0,
                     f"{label} boundary hold: worst {worst} ps over {len(hops)} hops")


def hold_rule(path):
    """The name and master patterns of flow/hold_cells.tcl, as the summary line prints them."""
    with open(path) as handle:
        text = handle.read()
    lists = [re.search(rf"^set hold_cell_{kind} \{{([^}}]*)\}}", text, re.M) for kind in ("names", "masters")]
    if not all(lists) or not all(found.group(1).split() for found in lists):
        raise ValueError(f"{path}: no hold_cell_names or hold_cell_masters list")
    return tuple(" ".join(found.group(1).split()) for found in lists)


def check_hold_share(checker, paths, rule_path=HOLD_RULE_FILE):
    try:
        names, masters = hold_rule(rule_path)
    except (OSError, ValueError) as error:
        checker.item(False, f"hold cell rule: {error}")
        return
    pattern = re.compile(rf"^hold cells (\d+), {NUMBER} um2, {NUMBER}% of the cell area \(names (.*), masters (.*)\)$",
                         re.M)
    for path in paths:
        text = read(checker, path)
        if text is None:
            continue
        match = pattern.search(text)
        if not match:
            checker.item(False, f"{path}: no hold cell line")
            continue
        if (match.group(4), match.group(5)) != (names, masters):
            checker.item(False, f"{path}: hold cells counted as names {match.group(4)}, masters {match.group(5)}, "
                                f"where the flow counts names {names}, masters {masters}")
            continue
        checker.item(float(match.group(3)) < HOLD_SHARE_LIMIT_PCT,
                     f"{path}: {match.group(1)} hold cells, {match.group(3)}% of the cell area "
                     f"(under {HOLD_SHARE_LIMIT_PCT:.0f}%)")


def check_slvt(checker, paths):
    counter = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "cell_counts.py")
    for path in paths:
        if not os.path.exists(path):
            checker.item(False, f"{path}: missing")
            continue
        result = subprocess.run([sys.executable, counter, path], capture_output=True, text=True)
        match = re.search(rf"slvt_cells (\d+) {NUMBER}%", result.stdout)
        cells = re.search(r"standard_cells (\d+)", result.stdout)
        if result.returncode != 0 or not match or not cells or int(cells.group(1)) == 0:
            checker.item(False, f"{path}: cells not counted")
            continue
        checker.item(float(match.group(2)) <= SLVT_LIMIT_PCT,
                     f"{path}: {match.group(1)} SLVT of {cells.group(1)} cells, {match.group(2)}% "
                     f"(at most {SLVT_LIMIT_PCT:.0f}%)")


CHECKS = {"clock": check_clock, "flat": check_flat, "hold-share": check_hold_share, "slvt": check_slvt}


def main(argv):
    if len(argv) < 3 or argv[1] not in CHECKS:
        print(__doc__)
        return 2
    inputs = argv[2:]
    pending_path = None
    arrival_path = ARRIVAL_FILE
    while inputs and inputs[0] in ("--pending", "--arrival"):
        if len(inputs) < 3:
            print(__doc__)
            return 2
        if inputs[0] == "--pending":
            pending_path = inputs[1]
        else:
            arrival_path = inputs[1]
        inputs = inputs[2:]
    try:
        pending = read_pending(pending_path, argv[1]) if pending_path else []
    except (OSError, ValueError) as error:
        print(f"FAIL pending file: {error}")
        return 1
    checker = Checker(pending)
    if argv[1] == "clock":
        check_clock(checker, inputs, arrival_path)
    else:
        CHECKS[argv[1]](checker, inputs)
    checker.finish(pending_path)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
