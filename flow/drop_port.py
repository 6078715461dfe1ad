#!/usr/bin/env python3
"""Copy a netlist with one output port of its top module turned into a wire.

Usage: drop_port.py NETLIST TOP PORT OUTPUT

Equivalence compares a placed netlist with its RTL, whose scan outputs are
tied off because the chains are stitched in the layout, so the scan output
is taken off both sides.
"""
import re
import sys


def main(argv):
    netlist, top, port, output = argv[1:5]
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^module {re.escape(top)} ?\(", text, re.M)
    if not start:
        sys.exit(f"drop_port: no module {top} in {netlist}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    ports = [name.strip() for name in header.split(",")]
    if port not in ports:
        sys.exit(f"drop_port: {top} has no port {port}")
    header = ",\n    ".join(name for name in ports if name != port)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)};", rf"\1wire\2{port};",
                          body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_port: {port} of {top} is not declared as an output")
    with open(output, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main(sys.argv)
