"""The target checks pass good figures and fail bad, missing or unread ones."""
import importlib.util
import os
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
spec = importlib.util.spec_from_file_location("check_targets", ROOT / "scripts/check_targets.py")
check_targets = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_targets)

FLAT = """mode func corner SS
setup worst 3.2 ps total 0.0 ps
hold worst 1.5 ps total 0.0 ps
hold into u_a: 4.0 ps x/Q -> u_a/y/D
hold out of u_a: 2.0 ps u_a/q/Q -> z/D
hold u_a to u_b: none
insertion top                  pins    100 min  500.0 mean  520.0 max  540.0 spread   40.0 ps
insertion u_a                  pins    200 min  520.0 mean  530.0 max  560.0 spread   40.0 ps
insertion all                  pins    300 min  500.0 mean  525.0 max  560.0 spread   60.0 ps
insertion u_packer             pins     50 min  505.0 mean  515.0 max  530.0 spread   25.0 ps
trunk u_a                  pin  290.0 ps partition mean  240.0 ps
trunk u_packer             pin  285.0 ps partition mean  234.0 ps
"""

ARRIVAL = "# published\nset published_arrival {SS 525 FF 330}\n"


def run(tmp_path, check, files, arrival=ARRIVAL):
    paths = []
    for index, text in enumerate(files):
        path = tmp_path / f"file{index}.txt"
        path.write_text(text)
        paths.append(str(path))
    published = tmp_path / "arrival.tcl"
    published.write_text(arrival)
    return check_targets.main(["check_targets.py", check, "--arrival", str(published)] + paths)


def test_good_flat_report_passes(tmp_path):
    assert run(tmp_path, "clock", [FLAT]) == 0
    assert run(tmp_path, "flat", [FLAT]) == 0


@pytest.mark.parametrize("old,new", [
    ("max  560.0 spread   60.0 ps\n", "max  660.0 spread   60.0 ps\n"),
    ("max  560.0 spread   60.0 ps\n", "max  560.0 spread  121.0 ps\n"),
    ("insertion all", "insertion whole"),
    ("pin  290.0 ps", "pin  296.0 ps"),
    ("pin  290.0 ps", "pin  264.0 ps"),
    ("trunk u_a", "branch u_a"),
    ("trunk u_packer", "trunk u_other"),
    ("mean  525.0 max  560.0", "mean  541.0 max  560.0"),
    ("mean  525.0 max  560.0", "mean  509.0 max  560.0"),
    ("max  560.0 spread   60.0 ps\n", "max  631.0 spread   60.0 ps\n"),
    ("partition mean  240.0 ps", "partition mean  195.0 ps"),
    ("partition mean  240.0 ps", "partition mean  261.0 ps"),
    ("mode func corner SS", "mode func"),
    ("min  520.0 mean  530.0 max  560.0 spread   40.0", "min  519.9 mean  530.0 max  560.0 spread   40.1"),
    ("max  530.0 spread   25.0 ps", "max  530.0 spread   41.0 ps"),
])
def test_clock_fails(tmp_path, old, new):
    assert run(tmp_path, "clock", [FLAT.replace(old, new)]) == 1


LANE = FLAT.replace("insertion u_a  ", "insertion g_lane_0_u_lane").replace("trunk u_a  ", "trunk g_lane_0_u_lane") \
    .replace("partition mean  240.0 ps", "partition mean  231.0 ps").replace("pin  290.0 ps", "pin  294.0 ps")


def test_lane_holds_its_own_published_insertion(tmp_path):
    # the lanes are published at 230 ps, the other partitions at 245
    assert run(tmp_path, "clock", [LANE]) == 0
    assert run(tmp_path, "clock", [LANE.replace("partition mean  231.0 ps", "partition mean  245.1 ps")]) == 1
    assert run(tmp_path, "clock", [LANE.replace("partition mean  231.0 ps", "partition mean  214.9 ps")]) == 1
    # its trunk counts from the published arrival less 230 ps
    assert run(tmp_path, "clock", [LANE.replace("pin  294.0 ps", "pin  279.0 ps")]) == 1


def test_clock_at_ff_passes_a_latest_sink_over_the_plan(tmp_path):
    ff = FLAT.replace("corner SS", "corner FF").replace("mean  525.0 max  560.0", "mean  335.0 max  560.0")
    assert run(tmp_path, "clock", [ff.replace("max  560.0 spread   60.0 ps\n", "max  631.0 spread   60.0 ps\n")]) == 0


@pytest.mark.parametrize("arrival", ["set published_arrival {SS 525 FF}\n", "set published_arrival {FF 330}\n", ""])
def test_clock_fails_without_its_published_arrival(tmp_path, arrival):
    assert run(tmp_path, "clock", [FLAT], arrival) == 1


@pytest.mark.parametrize("old,new", [
    ("setup worst 3.2", "setup worst -0.1"),
    ("hold worst 1.5", "hold worst -2.0"),
    ("hold into u_a: 4.0", "hold into u_a: -4.0"),
    ("hold out of u_a: 2.0 ps", "hold out of u_a: garbled"),
    ("hold worst 1.5 ps total 0.0 ps\n", ""),
])
def test_flat_fails(tmp_path, old, new):
    assert run(tmp_path, "flat", [FLAT.replace(old, new)]) == 1


def test_missing_file_fails(tmp_path):
    assert check_targets.main(["check_targets.py", "clock", str(tmp_path / "none.txt")]) == 1
    assert check_targets.main(["check_targets.py", "hold-share", str(tmp_path / "none.txt")]) == 1
    assert check_targets.main(["check_targets.py", "slvt", str(tmp_path / "none.v")]) == 1


HOLD_LINE = ("hold cells 10, 2.00 um2, 4.40% of the cell area "
             "(names hold* input_pad* window_pad*, masters HB*)\n")


def test_hold_share(tmp_path):
    assert run(tmp_path, "hold-share", [HOLD_LINE]) == 0
    assert run(tmp_path, "hold-share", [HOLD_LINE.replace("4.40%", "7.10%")]) == 1
    assert run(tmp_path, "hold-share", ["cell area 100 um2\n"]) == 1


@pytest.mark.parametrize("old,new", [
    # the line that counted hold* alone
    (" (names hold* input_pad* window_pad*, masters HB*)", ""),
    ("input_pad* ", ""),
    ("masters HB*", "masters BUF*"),
    ("4.40%", "4.40 %"),
])
def test_hold_share_fails_on_another_rule_or_an_unread_line(tmp_path, old, new):
    assert run(tmp_path, "hold-share", [HOLD_LINE.replace(old, new)]) == 1


def test_hold_share_reads_the_flow_rule():
    assert check_targets.hold_rule(check_targets.HOLD_RULE_FILE) == ("hold* input_pad* window_pad*", "HB*")


def test_hold_share_fails_without_its_rule(tmp_path):
    summary = tmp_path / "summary.txt"
    summary.write_text(HOLD_LINE)
    rule = tmp_path / "hold_cells.tcl"
    rule.write_text("set hold_cell_names {hold*}\n")
    checker = check_targets.Checker()
    check_targets.check_hold_share(checker, [str(summary)], str(rule))
    assert checker.failures == 1
    checker = check_targets.Checker()
    check_targets.check_hold_share(checker, [str(summary)], str(tmp_path / "none.tcl"))
    assert checker.failures == 1


NETLIST = """module m (a, y);
 input a;
 output y;
 wire n;
 BUFx2_ASAP7_75t_L b0 (.A(a), .Y(n));
 BUFx2_ASAP7_75t_SL b1 (.A(n), .Y(y));
 FILLER_ASAP7_75t_SL f0 ();
endmodule
"""


def test_slvt(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text("MACRO BUFx2_ASAP7_75t_L\n SIZE 1 BY 1 ;\nEND\nMACRO BUFx2_ASAP7_75t_SL\n SIZE 1 BY 1 ;\nEND\n"
                   "MACRO BUFx2_ASAP7_75t_R\n SIZE 1 BY 1 ;\nEND\n")
    os.environ["LEFS"] = str(lef)
    netlist = tmp_path / "m.v"
    # one SLVT cell of two, fill left out: 50% fails
    netlist.write_text(NETLIST)
    assert check_targets.main(["check_targets.py", "slvt", str(netlist)]) == 1
    # one SLVT cell of four: 25% passes
    netlist.write_text(NETLIST.replace(" FILLER", " BUFx2_ASAP7_75t_R b2 (.A(a), .Y());\n BUFx2_ASAP7_75t_R b3 (.A(a), .Y());\n FILLER"))
    assert check_targets.main(["check_targets.py", "slvt", str(netlist)]) == 0


def test_pending_row_opens_a_listed_miss(tmp_path, capsys):
    pending = tmp_path / "pending"
    pending.write_text("clock:* trunk to u_a  the top's own tree sets the arrival\n")
    report = tmp_path / "report.txt"
    report.write_text(FLAT.replace("pin  290.0 ps", "pin  296.0 ps").replace("pin  285.0 ps", "pin  290.0 ps"))
    published = tmp_path / "arrival.tcl"
    published.write_text(ARRIVAL)
    assert check_targets.main(["check_targets.py", "clock", "--pending", str(pending), "--arrival", str(published),
                               str(report)]) == 0
    assert "OPEN func SS trunk to u_a" in capsys.readouterr().out


def test_pending_row_without_a_miss_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("clock:* trunk to u_a  the top's own tree sets the arrival\n")
    report = tmp_path / "report.txt"
    report.write_text(FLAT)
    assert check_targets.main(["check_targets.py", "clock", "--pending", str(pending), str(report)]) == 1


def test_pending_row_of_another_item_leaves_a_miss(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("clock:* skew  another item\nflat:* trunk to u_a  another check\n")
    report = tmp_path / "report.txt"
    report.write_text(FLAT.replace("pin  290.0 ps", "pin  296.0 ps"))
    assert check_targets.main(["check_targets.py", "clock", "--pending", str(pending), str(report)]) == 1


def test_unreadable_pending_file_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("clock trunk without a reason\n")
    report = tmp_path / "report.txt"
    report.write_text(FLAT)
    assert check_targets.main(["check_targets.py", "clock", "--pending", str(pending), str(report)]) == 1
    assert check_targets.main(["check_targets.py", "clock", "--pending", str(tmp_path / "none"), str(report)]) == 1
