#!/usr/bin/env python3
"""Mutants of the macro clock gating, each in a copy of the RTL for the gate checks.

    gate_mutants.py list
    gate_mutants.py apply NAME DIR    copy rtl/ to DIR/rtl with mutant NAME and print its files

A mutant names one text in one file, which must occur exactly once.
"""
import os
import shutil
import sys

MUTANTS = {
    "read_gate_open": ("rtl/common/pbc_ram_1r1w.sv",
                       "u_read_gate (\n    .clk(clk),\n    .enable(read_en),",
                       "u_read_gate (\n    .clk(clk),\n    .enable(1'b1),",
                       "every register file read gate enabled in every cycle"),
    "write_gate_shut": ("rtl/common/pbc_ram_1r1w.sv",
                        "u_write_gate (\n    .clk(clk),\n    .enable(write_en),",
                        "u_write_gate (\n    .clk(clk),\n    .enable(1'b0),",
                        "every register file write gate enable tied low"),
    "single_port_writes_only": ("rtl/common/pbc_ram_sp.sv",
                                ".enable(enable),\n    .scan_en(scan_en),",
                                ".enable(write_en),\n    .scan_en(scan_en),",
                                "single-port gates enabled by the write enable alone"),
    "lookup_unqualified": ("rtl/lane/pbc_lane.sv",
                           "assign issue_lookup = issue_tri && !issue_start && !(s2_tri && s2_start);",
                           "assign issue_lookup = issue_tri;",
                           "table read qualification removed"),
    "lookup_behind_start": ("rtl/lane/pbc_lane.sv",
                            "assign issue_lookup = issue_tri && !issue_start && !(s2_tri && s2_start);",
                            "assign issue_lookup = issue_tri && !issue_start;",
                            "table reads behind a block start no longer skipped"),
    "staging_rows_unqualified": ("rtl/packer/pbc_packer_reader.sv",
                                 "assign stage_read = take_slot || row_wanted;",
                                 "assign stage_read = take_slot || state == READ;",
                                 "staging reads of rows past the last one restored"),
    "gate_test_enable_high": ("rtl/common/pbc_macro_clock_gate.sv",
                              ".SE(scan_en),",
                              ".SE(1'b1),",
                              "the gate cell's test enable tied high"),
}

FOLDERS = ("common", "lane", "packer", "top")


def files(root):
    listed = []
    for folder in FOLDERS:
        names = sorted(os.listdir(os.path.join(root, "rtl", folder)))
        names = [name for name in names if name.endswith(".sv")]
        listed += [os.path.join(root, "rtl", folder, name) for name in names if name.endswith("_pkg.sv")]
        listed += [os.path.join(root, "rtl", folder, name) for name in names if not name.endswith("_pkg.sv")]
    return listed


def apply(name, root):
    path, before, after, _ = MUTANTS[name]
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(root, "rtl"))
    target = os.path.join(root, path)
    with open(target) as source:
        text = source.read()
    if text.count(before) != 1:
        sys.exit(f"gate-mutants: FAIL, {name}: {path} holds its text {text.count(before)} times, not once")
    with open(target, "w") as source:
        source.write(text.replace(before, after))
    print(" ".join(os.path.abspath(path) for path in files(root)))


def main():
    if sys.argv[1:] == ["list"]:
        for name, mutant in MUTANTS.items():
            print(f"{name}\t{mutant[3]}")
    elif len(sys.argv) == 4 and sys.argv[1] == "apply" and sys.argv[2] in MUTANTS:
        apply(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
