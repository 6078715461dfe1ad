#!/usr/bin/env python3
"""Bad input for the register gate checks.

    register_gate_bad.py DIR    copy rtl/ to DIR/rtl, take the reset term out of the vertex
                                table state groups' gate enable, and print the copy's files
"""
import os
import shutil
import sys

PATH = "rtl/lane/pbc_lane_vertex.sv"
BEFORE = "u_gate (\n      .clk(clk),\n      .enable(!rst_n || (s4_tri && (flush || hit))),"
AFTER = "u_gate (\n      .clk(clk),\n      .enable(s4_tri && (flush || hit)),"

FOLDERS = ("common", "lane", "packer", "top")


def files(root):
    listed = []
    for folder in FOLDERS:
        names = sorted(name for name in os.listdir(os.path.join(root, "rtl", folder)) if name.endswith(".sv"))
        listed += [os.path.join(root, "rtl", folder, name) for name in names if name.endswith("_pkg.sv")]
        listed += [os.path.join(root, "rtl", folder, name) for name in names if not name.endswith("_pkg.sv")]
    return listed


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    root = sys.argv[1]
    shutil.rmtree(os.path.join(root, "rtl"), ignore_errors=True)
    shutil.copytree("rtl", os.path.join(root, "rtl"))
    target = os.path.join(root, PATH)
    with open(target) as source:
        text = source.read()
    if text.count(BEFORE) != 1:
        sys.exit(f"register-gate-sim-bad: FAIL, {PATH} holds the state groups' gate enable "
                 f"{text.count(BEFORE)} times, not once")
    with open(target, "w") as source:
        source.write(text.replace(BEFORE, AFTER))
    print(" ".join(os.path.abspath(path) for path in files(root)))


if __name__ == "__main__":
    main()
