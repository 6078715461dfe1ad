#!/usr/bin/env python3
"""Print one row of runs/runs.csv from a placed level's reports.

Usage: run_row.py BUILD LEVEL RUN_NAME
"""
import os
import re
import subprocess
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def main(argv):
    build, level, run = argv[1:4]
    place = os.path.join(build, level, "place")
    summary = read(os.path.join(place, "summary.txt"))
    wns = float(re.search(r"worst slack max (\S+)", summary).group(1))
    tns = float(re.search(r"tns max (\S+)", summary).group(1))
    hold = float(re.search(r"worst slack min (\S+)", summary).group(1))
    area = re.search(r"Design area (\S+) um\^2 (\S+)% utilization", summary)
    log = read(os.path.join(place, "log.txt"))
    congestion = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)", log, re.M)
    overflow = congestion[-1] if congestion else "n/a"
    counts = subprocess.run(
        [sys.executable, os.path.join(os.path.dirname(__file__), "cell_counts.py"),
         os.path.join(place, "place.v")],
        capture_output=True, text=True).stdout
    cells = re.search(r"standard_cells (\d+)", counts).group(1)
    slvt = re.search(r"slvt_cells \d+ (\S+)%", counts).group(1)
    fields = [run, level, "place", f"{wns:.1f}", f"{tns:.1f}", f"{hold:.1f}",
              overflow, "n/a", area.group(1), area.group(2), cells, slvt]
    print(",".join(fields))


if __name__ == "__main__":
    main(sys.argv)
