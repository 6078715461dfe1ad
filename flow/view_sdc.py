#!/usr/bin/env python3
"""Copy an SDC without its set_driving_cell commands, for timing views.

The model writer would count the port driver into every arc of the view.
"""
import sys


def main(argv):
    with open(argv[1]) as handle:
        lines = handle.read().splitlines()
    skipping = False
    for line in lines:
        if not skipping and line.lstrip().startswith("set_driving_cell"):
            skipping = line.rstrip().endswith("\\")
            continue
        if skipping:
            skipping = line.rstrip().endswith("\\")
            continue
        print(line)


if __name__ == "__main__":
    main(sys.argv)
