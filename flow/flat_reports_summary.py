#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
COPIES = ["top"] + [f"lane_{index}" for index in range(5)] + ["packer"]

CLASSES = {
    "tri_valid": "distributor to lane",
    "tri_data": "distributor to lane",
    "code_valid": "lane to packer",
    "code_data": "lane to packer",
    "code_len": "lane to packer",
    "code_kind": "lane to packer",
    "wr_valid": "packer to L2 port",
    "wr_addr": "packer to L2 port",
    "wr_data": "packer to L2 port",
    "tri_credit": "credits",
    "code_credit": "credits",
    "wr_credit": "credits",
    "scan_in": "scan",
    "scan_out": "scan",
    "scan_en": "scan",
}
REQUIRED_CLASSES = ["distributor to lane", "lane to packer", "packer to L2 port", "credits", "scan"]
CLASS_ORDER = REQUIRED_CLASSES + ["other"]


def hop_class(group):
    return CLASSES.get(group, "other")


class Session:

    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.name = f"{mode} {corner}"
        self.worst = {}
        self.hops = {"hold": {}, "setup": {}}
        self.violations = []
        self.checked = 0
        self.counted = 0
        self.sinks = {}
        self.pins = {}
        self.sections = set()


def read_line(session, words):
    if len(words) == 5 and words[:2] == ["worst", "setup"] and words[3] == "hold":
        session.worst = {"setup": float(words[2]), "hold": float(words[4])}
        session.sections.add("worst")
    elif len(words) == 10 and words[0] in session.hops and words[1] == "hop":
        kind, source, destination, group = words[0], words[2], words[3], words[4]
        if source not in COPIES or destination not in COPIES:
            return False
        slack, endpoints, listed = float(words[5]), int(words[6]), int(words[7])
        hop = (source, destination, group)
        # A hop listed twice keeps its worse slack, so that the figure does not
        # depend on the order of the lines.
        earlier = session.hops[kind].get(hop)
        if earlier is None or slack < earlier[0]:
            session.hops[kind][hop] = (slack, endpoints, listed, words[8], words[9])
    elif len(words) == 8 and words[:2] == ["hold", "violation"]:
        if words[2] not in COPIES or words[3] not in COPIES:
            return False
        float(words[5])
        session.violations.append(words[2:])
    elif len(words) == 7 and words[:2] == ["hold", "checked"]:
        pins, counted = int(words[5]), int(words[6])
        if pins < 1:
            return False
        session.checked += 1
        session.counted += counted
    elif words == ["hold", "end"]:
        session.sections.add("hold")
    elif len(words) == 5 and words[:2] == ["clock", "sink"]:
        if words[2] not in COPIES or words[3] not in ["flop", "macro"]:
            return False
        session.sinks.setdefault(words[2], []).append((words[3], float(words[4])))
    elif len(words) == 4 and words[:2] == ["clock", "pin"]:
        if words[2] not in COPIES:
            return False
        session.pins[words[2]] = float(words[3])
    elif words == ["clock", "end"]:
        session.sections.add("clock")
    else:
        return False
    return True


def read_session(path, mode, corner, problems):
    session = Session(mode, corner)
    if not path.exists():
        problems.append(f"{session.name}: no session report {path}")
        return session
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["session", mode, corner]:
        problems.append(f"{session.name}: {path} does not begin with its session line")
    for number, line in enumerate(lines[1:], start=2):
        try:
            understood = read_line(session, line.split())
        except ValueError:
            understood = False
        if not understood:
            problems.append(f"{session.name}: line {number} of {path.name} not understood: {line.strip()!r}")
    for section in ["worst", "hold", "clock"]:
        if section not in session.sections:
            problems.append(f"{session.name}: {section} section missing")
    if session.checked == 0:
        problems.append(f"{session.name}: no boundary pin group checked")
    if session.counted != len(session.violations):
        problems.append(f"{session.name}: {session.counted} violations counted, {len(session.violations)} listed")
    present = {hop_class(group) for (_, _, group) in session.hops["hold"]}
    for name in REQUIRED_CLASSES:
        if name not in present:
            problems.append(f"{session.name}: no hold path in hop class {name}")
    for copy in COPIES:
        if copy not in session.sinks:
            problems.append(f"{session.name}: no clock sinks in {copy}")
        if copy != "top" and copy not in session.pins:
            problems.append(f"{session.name}: no clock pin arrival of {copy}")
    return session


def clock_rows(session):
    groups = [(copy, [copy]) for copy in COPIES]
    groups.insert(6, ("lanes", [f"lane_{index}" for index in range(5)]))
    groups.append(("strip", COPIES))
    rows = []
    for name, members in groups:
        sinks = [sink for copy in members for sink in session.sinks.get(copy, [])]
        if not sinks:
            continue
        times = [time for _, time in sinks]
        flops = sum(1 for kind, _ in sinks if kind == "flop")
        mean = sum(times) / len(times)
        pin = f"{session.pins[name]:7.1f}" if name in session.pins else "       "
        behind = f"{mean - session.pins[name]:7.1f}" if name in session.pins else "       "
        rows.append(f"{name:8} {flops:7d} {len(sinks) - flops:6d} {min(times):7.1f} {mean:7.1f} "
                    f"{max(times):7.1f} {max(times) - min(times):7.1f} {pin} {behind}")
    return rows


def clock_report(sessions):
    lines = ["Clock insertion of the routed strip from clk, func mode, no derates (ps)", ""]
    for session in sessions:
        if session.mode != "func":
            continue
        lines.append(f"corner {session.corner}")
        lines.append("group      flops macros     min    mean     max    skew     pin  behind")
        lines.extend(clock_rows(session))
        lines.append("")
    return lines


def slack_text(entry):
    return "      -" if entry is None else f"{entry[0]:7.1f}"


def hold_report(sessions, problems):
    names = [session.name for session in sessions]
    lines = ["Hold across the partition boundaries of the routed strip (ps)", ""]

    hops = sorted({hop for session in sessions for hop in session.hops["hold"]},
                  key=lambda hop: (CLASS_ORDER.index(hop_class(hop[2])), COPIES.index(hop[0]),
                                   COPIES.index(hop[1]), hop[2]))
    violations = {}
    for session in sessions:
        for source, destination, group, *_ in session.violations:
            key = (session.name, (source, destination, group))
            violations[key] = violations.get(key, 0) + 1

    lines.append("worst hold slack and violations per hop")
    lines.append(f"{'class':20} {'source':7} {'destination':11} {'group':12}"
                 + "".join(f" {name:>14}" for name in names))
    for hop in hops:
        cells = []
        for session in sessions:
            entry = session.hops["hold"].get(hop)
            cells.append(f" {slack_text(entry)} {violations.get((session.name, hop), 0):6d}")
        lines.append(f"{hop_class(hop[2]):20} {hop[0]:7} {hop[1]:11} {hop[2]:12}" + "".join(cells))
    lines.append("")

    for kind in ["hold", "setup"]:
        lines.append(f"worst {kind} slack per hop class" + (", for reference" if kind == "setup" else ""))
        lines.append(f"{'class':20}" + "".join(f" {name:>9}" for name in names))
        for name in CLASS_ORDER:
            cells = []
            for session in sessions:
                slacks = [entry[0] for hop, entry in session.hops[kind].items() if hop_class(hop[2]) == name]
                cells.append(f" {min(slacks):9.1f}" if slacks else f" {'-':>9}")
            if any(cell.strip() != "-" for cell in cells):
                lines.append(f"{name:20}" + "".join(cells))
        lines.append("")

    lines.append("worst over the whole strip")
    for session in sessions:
        if session.worst:
            lines.append(f"{session.name:9} setup {session.worst['setup']:7.1f} hold {session.worst['hold']:7.1f}")
    lines.append("")

    total = sum(len(session.violations) for session in sessions)
    for session in sessions:
        for source, destination, group, slack, start, end in session.violations:
            lines.append(f"violation {session.name} {source} -> {destination} {group} {slack} ps {start} -> {end}")
    if total:
        problems.append(f"{total} hold violations across the partition boundaries")
    lines.append(f"hold violations across the boundaries: {total}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    problems = []
    sessions = [read_session(args.folder / f"{mode}_{corner}.txt", mode, corner, problems)
                for mode in MODES for corner in CORNERS]
    (args.folder / "clock.txt").write_text("\n".join(clock_report(sessions)) + "\n")
    hold = hold_report(sessions, problems)
    hold.extend(f"FAIL {problem}" for problem in problems)
    (args.folder / "hold.txt").write_text("\n".join(hold) + "\n")
    for problem in problems:
        print(f"FAIL {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
