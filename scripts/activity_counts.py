#!/usr/bin/env python3
"""Macro port activity of one bench run, from the lines that tb/pbc_tb_activity.sv prints.

    activity_counts.py LOG TSV --pins N --lanes N

writes one row for the run's cycles, one for each lane's cycles without an open block and one
for each macro clock pin, and fails when the bench failed or a line is missing.
"""
import argparse
import re
import sys

COLUMNS = ("item", "instance", "pin", "macro", "read_accessed", "write_accessed", "read_used",
           "cycles", "blocks")
PIN = re.compile(r"^activity pin (\S+) (\S+) (\S+) (\d+) (\d+) (\d+)$")
LANE = re.compile(r"^activity lane (\S+) (\d+) (\d+)$")
CYCLES = re.compile(r"^activity cycles (\d+)$")


def read_log(path):
    pins, lanes, cycles, passed, failed = [], [], None, False, False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BENCH PASS"):
                passed = True
            elif "BENCH FAIL" in line:
                failed = True
            elif (found := PIN.match(line)):
                macro, instance, pin, reads, writes, used = found.groups()
                pins.append((instance, pin, macro, int(reads), int(writes), int(used)))
            elif (found := LANE.match(line)):
                lanes.append((found[1], int(found[2]), int(found[3])))
            elif (found := CYCLES.match(line)):
                cycles = int(found[1])
    return pins, lanes, cycles, passed and not failed


def rows(pins, lanes, cycles):
    yield ("run", "dut", "-", "-", "-", "-", "-", cycles, "-")
    for instance, idle, blocks in sorted(lanes):
        yield ("lane", instance, "-", "-", "-", "-", "-", idle, blocks)
    for instance, pin, macro, reads, writes, used in sorted(pins):
        write_pin = pin == "wclk"
        yield ("pin", instance, pin, macro, "-" if write_pin else reads,
               "-" if pin == "rclk" else writes, "-" if write_pin else used, "-", "-")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("tsv")
    parser.add_argument("--pins", type=int, required=True)
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    try:
        pins, lanes, cycles, passed = read_log(args.log)
    except OSError as error:
        print(f"FAIL, {error}")
        return 1
    faults = []
    if not passed:
        faults.append("the bench did not pass")
    if cycles is None:
        faults.append("no cycle count")
    if len(pins) != args.pins:
        faults.append(f"{len(pins)} pins counted, {args.pins} expected")
    if len(lanes) != args.lanes:
        faults.append(f"{len(lanes)} lanes counted, {args.lanes} expected")
    if len({(pin[0], pin[1]) for pin in pins}) != len(pins):
        faults.append("a pin is counted twice")
    for instance, pin, _, reads, _, used in pins:
        if used > reads:
            faults.append(f"{instance} {pin}: {used} reads used of {reads}")
    if faults:
        print("FAIL, " + "; ".join(faults))
        return 1

    with open(args.tsv, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows(pins, lanes, cycles):
            out.write("\t".join(str(value) for value in row) + "\n")
    idle = " ".join(str(lane[1]) for lane in sorted(lanes))
    print(f"pass, {len(pins)} pins over {cycles} cycles, lanes without a block for {idle} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
