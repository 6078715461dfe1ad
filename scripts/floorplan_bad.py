#!/usr/bin/env python3
"""Show that the floorplan check fails on bad input.

Usage: floorplan_bad.py BUILD OUT

From the built DEFs it writes two bad copies and runs check_floorplan.py on
each, which must fail on the named rule:
  - the packer's floorplan with every second standard cell left out, so that
    its rows are about half as full as the target (utilization);
  - the top with the packer moved 12 um east and the die widened to hold it,
    so that the channel west of the packer is over its 12 um limit (gap).
Exit 0 only if both copies fail on their rule and the unchanged DEFs pass it.
The runs read no pending file, so that no listed miss hides a failure.
"""
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "check_floorplan.py"


def run(build, level, extra):
    result = subprocess.run([sys.executable, str(CHECK), "--build", build, "--level", level,
                             "--pending", "/dev/null"] + extra,
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def rule_lines(output, level, rule):
    return [line for line in output.splitlines() if line.startswith(("PASS", "FAIL")) and f" {level} {rule}:" in line]


def halve_cells(text):
    head, rest = text.split("\nCOMPONENTS", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    lines = body.split("\n")
    kept, index = [], 0
    for line in lines:
        if line.lstrip().startswith("- ") and "fake" not in line and "TAPCELL" not in line:
            index += 1
            if index % 2:
                continue
        kept.append(line)
    return head + "\nCOMPONENTS" + "\n".join(kept) + "\nEND COMPONENTS" + tail


def move_packer(text, dbu):
    shift = 12 * dbu
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    text = text.replace(die.group(0), f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(die.group(3)) + shift} {die.group(4)} )")
    return re.sub(r"(- u_packer pbc_packer \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + shift), text)


def main(argv):
    build, out = argv[1], Path(argv[2])
    out.mkdir(parents=True, exist_ok=True)
    ok = True

    packer_fp = Path(build) / "pbc_packer/floorplan/floorplan.def"
    bad = out / "packer_floorplan_half.def"
    bad.write_text(halve_cells(packer_fp.read_text()))
    for label, extra, want in (("unchanged", [], "PASS"), ("half the cells", ["--floorplan-def", f"pbc_packer={bad}"], "FAIL")):
        _, output = run(build, "pbc_packer", extra)
        lines = rule_lines(output, "pbc_packer", "utilization")
        seen = bool(lines) and all(line.startswith(want) for line in lines)
        print(f"{'ok' if seen else 'WRONG'}: packer utilization, {label}: {lines}")
        ok &= seen

    top = Path(build) / "pbc/place/place.def"
    text = top.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    bad = out / "top_packer_moved.def"
    bad.write_text(move_packer(text, dbu))
    for label, extra, want in (("unchanged", [], "PASS"), ("packer 12 um east", ["--def", f"pbc={bad}"], "FAIL")):
        _, output = run(build, "pbc", extra)
        lines = [line for line in rule_lines(output, "pbc", "gap") if "u_packer" in line]
        seen = bool(lines) and all(line.startswith(want) for line in lines)
        print(f"{'ok' if seen else 'WRONG'}: channel west of the packer, {label}: {lines}")
        ok &= seen
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
