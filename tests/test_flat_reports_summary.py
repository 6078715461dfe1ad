import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SUMMARY = ROOT / "flow/flat_reports_summary.py"
COPIES = ["top"] + [f"lane_{index}" for index in range(5)] + ["packer"]

# hold slack of each hop at SS and FF; the worst of a class is never its first line
HOLD = {
    ("top", "lane_0", "tri_data"): (150.0, 70.0),
    ("top", "lane_3", "tri_valid"): (140.0, 75.0),
    ("top", "packer", "code_valid"): (120.0, 60.0),
    ("lane_1", "top", "code_data"): (90.0, 25.0),
    ("packer", "top", "wr_addr"): (80.0, 30.0),
    ("packer", "top", "wr_data"): (74.0, 26.0),
    ("lane_0", "top", "tri_credit"): (115.0, 41.0),
    ("packer", "top", "code_credit"): (45.0, 12.0),
    ("packer", "top", "scan_out"): (88.0, 35.0),
    ("top", "lane_0", "scan_in"): (80.0, 36.0),
    ("top", "lane_4", "rst_n"): (200.0, 100.0),
}
SHIFT_OFFSET = 2.0

EXPECTED = {
    "distributor to lane": [140.0, 70.0, 142.0, 72.0],
    "lane to packer": [90.0, 25.0, 92.0, 27.0],
    "packer to L2 port": [74.0, 26.0, 76.0, 28.0],
    "credits": [45.0, 12.0, 47.0, 14.0],
    "scan": [80.0, 35.0, 82.0, 37.0],
    "other": [200.0, 100.0, 202.0, 102.0],
}


def session_lines(mode, corner):
    offset = SHIFT_OFFSET if mode == "shift" else 0.0
    lines = [f"session {mode} {corner}", "worst setup 20.0 hold 5.0"]
    for (source, destination, group), slacks in HOLD.items():
        slack = slacks[corner == "FF"] + offset
        copy = destination if destination != "top" else source
        direction = "input" if destination != "top" else "output"
        lines.append(f"hold hop {source} {destination} {group} {slack:.1f} 1 1 {source}/q/QN {destination}/d/D")
        lines.append(f"setup hop {source} {destination} {group} {slack + 300:.1f} 1 1 {source}/q/QN {destination}/d/D")
        lines.append(f"hold checked {copy} {direction} {group} 1 0")
    lines.append("hold end")
    for copy in COPIES:
        lines.append(f"clock sink {copy} flop 400.0")
        if copy != "top":
            lines.append(f"clock pin {copy} 250.0")
    lines.append("clock end")
    return lines


def summarize(folder, change=None):
    for mode in ["func", "shift"]:
        for corner in ["SS", "FF"]:
            lines = session_lines(mode, corner)
            if change and (mode, corner) == ("func", "FF"):
                lines = change(lines)
            (folder / f"{mode}_{corner}.txt").write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(SUMMARY), str(folder)], capture_output=True, text=True)
    return result.returncode, (folder / "hold.txt").read_text()


def class_table(hold):
    lines = hold.splitlines()
    start = lines.index("worst hold slack per hop class") + 2
    table = {}
    for line in lines[start:]:
        if not line:
            break
        name, figures = line[:20].strip(), line[20:].split()
        table[name] = [float(figure) for figure in figures]
    return table


def test_class_figures(tmp_path):
    status, hold = summarize(tmp_path)
    assert status == 0, hold
    assert class_table(hold) == EXPECTED


def test_hop_listed_twice_keeps_worse_slack(tmp_path):
    def repeat(lines):
        index = next(number for number, line in enumerate(lines) if " code_credit " in line)
        return lines[:index + 1] + ["hold hop packer top code_credit 60.0 1 1 packer/q/QN top/d/D"] + lines[index + 1:]

    status, hold = summarize(tmp_path, repeat)
    assert status == 0, hold
    assert class_table(hold)["credits"][1] == 12.0


@pytest.mark.parametrize("line", [
    "worst hold 5.0 setup 20.0",
    "hold hop top lane_0 tri_data 10.0 1 1 top/q/QN lane_0/d/D extra",
    "hold hop top lane_0 tri_data 10,0 1 1 top/q/QN lane_0/d/D",
    "hold hop top lane_9 tri_data 10.0 1 1 top/q/QN lane_9/d/D",
    "hold slack top lane_0 tri_data 10.0",
    "hold violation top lane_0 tri_data -3.0 top/q/QN",
    "clock sink lane_9 flop 400.0",
    "",
])
def test_unparsed_line_fails(tmp_path, line):
    status, hold = summarize(tmp_path, lambda lines: lines[:3] + [line] + lines[3:])
    assert status != 0
    assert "FAIL func FF: line 4 of func_FF.txt not understood" in hold
