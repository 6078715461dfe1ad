import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_reset_stage.py"
CASES = ROOT / "tests" / "cases" / "reset_stage"
CELLS = CASES / "cells.lib"


def run(case, *options, liberty=CELLS):
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / case), "--liberty", str(liberty), *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def verdicts(output):
    words = [line.split() for line in output.splitlines()]
    return {word[1]: word[0] for word in words if word[0] in ("pass", "FAIL") and not word[1].isdigit()}


def test_patched_structure_passes():
    code, output = run("good.v")
    assert code == 0, output
    assert "synchronizer u_reset.u_sync.q$_DFF_PN0_ after u_reset.u_sync.first$_DFF_PN0_" in output
    assert verdicts(output) == {"u_reset.open_q$_DFF_P_": "pass", "u_reset.stretch_q[0]$_SDFFE_PP0P_": "pass"}
    assert output.splitlines()[-1].startswith("PASS 2 flops")


def test_scan_input_is_outside_the_cone():
    # u_probe.q takes the synchronizer on SI only and drives scan_out[1]
    code, output = run("good.v")
    assert code == 0, output
    assert "scan pins SE, SI are not data" in output
    assert "(flops reached through them alone: 1)" in output
    assert "u_probe" not in output


def test_port_register_on_the_synchronizer_fails():
    code, output = run("port_direct.v")
    assert code == 1, output
    assert "FAIL u_distributor.u_tiler_input.ready_q$_SDFF_PP0_ reaches port tiler_ready" in output
    assert output.splitlines()[-1].startswith("FAIL 1 of 1 flops")


def test_leaf_to_partition_fails():
    code, output = run("leaf_direct.v")
    assert code == 1, output
    assert "FAIL u_reset.lane_rst_n[3]$_SDFF_PP0_ reaches g_lane[3].u_lane.rst_n" in output


def test_flops_behind_a_register_stage_pass():
    code, output = run("behind_register.v")
    assert code == 0, output
    assert verdicts(output) == {"u_reset.open_q$_DFF_P_": "pass", "u_reset.release_q$_SDFFE_PP0P_": "pass"}


def test_missing_synchronizer_is_an_error():
    code, output = run("no_sync.v")
    assert code == 2, output
    assert "ERROR no synchronizer" in output


def test_synchronizer_pattern_that_matches_nothing_is_an_error():
    code, output = run("good.v", "--sync", "u_other.*")
    assert code == 2, output


def test_unknown_cell_is_an_error():
    code, output = run("unknown_cell.v")
    assert code == 2, output
    assert "unknown_cell.v:46: cell ODDx1_ASAP7_75t_R is neither in the Liberty files nor a partition" in output


def test_unread_statement_is_an_error():
    code, output = run("bad_line.v")
    assert code == 2, output
    assert "bad_line.v:15: statement not understood" in output


def test_truncated_netlist_is_an_error(tmp_path):
    text = (CASES / "good.v").read_text()
    cut = tmp_path / "cut.v"
    cut.write_text(text[:text.index("HB1xp67")])
    code, output = run(cut)
    assert code == 2, output
    assert "ends inside a statement" in output or "end of the file" in output


def test_missing_inputs_are_errors():
    assert run("absent.v")[0] == 2
    assert run("good.v", liberty=CASES / "absent.lib")[0] == 2


def test_expected_failure():
    assert run("port_direct.v", "--expect-fail", "u_distributor.u_tiler_input.ready_q")[0] == 0
    assert run("port_direct.v", "--expect-fail", "u_l2_port.l2_ready_q")[0] == 1
    assert run("leaf_direct.v", "--expect-fail", "u_reset.lane_rst_n[3],u_reset.packer_rst_n")[0] == 1
    assert run("good.v", "--expect-fail", "u_distributor.u_tiler_input.ready_q")[0] == 1
    assert run("no_sync.v", "--expect-fail", "u_distributor.u_tiler_input.ready_q")[0] == 2
