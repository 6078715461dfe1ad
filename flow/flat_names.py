#!/usr/bin/env python3
"""Copy the top's netlist and SPEF with bracket-free names for the partition copies.

Usage: flat_names.py NETLIST SPEF OUT_NETLIST OUT_SPEF

The timer's read_spef -path finds no instance whose name holds brackets, such
as g_lane[1].u_lane, so the flat run names each copy g_lane_1_u_lane in both
files; nothing else changes.
"""
import re
import sys

VERILOG = re.compile(r"\\g_lane\[(\d+)\]\.u_lane ")
SPEF = re.compile(r"g_lane\\\[(\d+)\\\]\\\.u_lane(?=[\s:]|$)")


def main(argv):
    netlist, spef, out_netlist, out_spef = argv[1:5]
    with open(netlist) as handle:
        text, count = VERILOG.subn(r"g_lane_\1_u_lane ", handle.read())
    if count == 0:
        sys.exit(f"flat_names: no partition copy named g_lane[N].u_lane in {netlist}")
    with open(out_netlist, "w") as handle:
        handle.write(text)
    with open(spef) as handle:
        text, spef_count = SPEF.subn(r"g_lane_\1_u_lane", handle.read())
    if spef_count == 0:
        sys.exit(f"flat_names: no partition copy named g_lane[N].u_lane in {spef}")
    with open(out_spef, "w") as handle:
        handle.write(text)
    print(f"flat_names: {count} copies renamed in the netlist, {spef_count} names in the SPEF")


if __name__ == "__main__":
    main(sys.argv)
