#!/usr/bin/env python3
"""Hold every SDC to one SRAM derate block, and time it at a macro of each kind.

Usage:
  check_sram_derate.py [--corners SS,FF] SDC...

LIBS_<corner> gives each corner's Liberty, as in the flow, else flow/platform.mk.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
PERIOD_PS = 833.0
RAISE = 1.10
ROUNDING_PS = 0.01
MACRO_PREFIXES = ("fakeram", "fakeregfile")


def blocks_of(text):
    paragraphs = re.split(r"\n\s*\n", text)
    return [paragraph.strip("\n") for paragraph in paragraphs if re.search(r"^set sram_cells ", paragraph, re.M)]


def corner_libs(corner):
    value = os.environ.get(f"LIBS_{corner}")
    if value is None:
        query = ["make", "-s", "--no-print-directory", "-C", ROOT, "-f", "flow/platform.mk",
                 "--eval", f"libs: ; @echo $(LIBS_{corner})", "libs"]
        result = subprocess.run(query, capture_output=True, text=True)
        value = result.stdout if result.returncode == 0 else ""
    return value.split()


def checked_pins(lib):
    """The first scalar input with a setup check, and the clocks it is checked against."""
    text = open(lib, errors="replace").read()
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", text, re.M | re.S):
        body = match.group(2)
        if "setup_rising" in body and re.search(r"direction\s*:\s*input", body):
            clocks = sorted(set(re.findall(r"related_pin\s*:\s*\"?(\w+)\"?", body)))
            return match.group(1), clocks
    return None, []


def session(libs, block, folder):
    """Required times before and after the block, {(stage, pin, delay): ps}, and the log."""
    macros = [lib for lib in libs if os.path.basename(lib).startswith(MACRO_PREFIXES)]
    ports, instances, ends = ["d"], [], []
    for lib in macros:
        name = os.path.basename(lib).split(".")[0]
        pin, clocks = checked_pins(lib)
        if pin is None or not clocks:
            raise ValueError(f"{lib}: no input with a setup check")
        ports += [clock for clock in clocks if clock not in ports]
        connections = ", ".join([f".{clock}({clock})" for clock in clocks] + [f".{pin}(d)"])
        instances.append(f"  {name} u_{name} ({connections});")
        ends.append(f"u_{name}/{pin}")
    clocks = [port for port in ports if port != "d"]
    netlist = os.path.join(folder, "macros.v")
    with open(netlist, "w") as handle:
        handle.write(f"module macros ({', '.join(ports)});\n  input {', '.join(ports)};\n")
        handle.write("\n".join(instances) + "\nendmodule\n")
    block_file = os.path.join(folder, "block.sdc")
    with open(block_file, "w") as handle:
        handle.write(block + "\n")

    def report(stage):
        return "\n".join(
            f'foreach end {{{" ".join(ends)}}} {{\n'
            f'  puts "END {stage} $end {delay}"\n'
            f"  report_checks -to [get_pins $end] -path_delay {delay} -format end\n"
            "}" for delay in ("max", "min"))

    script = "\n".join([
        f"read_liberty {libs[0]}",
        *[f"read_liberty {lib}" for lib in macros],
        f"read_verilog {netlist}",
        "link_design macros",
        f"create_clock -name clk -period {PERIOD_PS:g} [get_ports {{{' '.join(clocks)}}}]",
        "set_input_delay 0 -clock clk [get_ports d]",
        report("before"),
        f"source {block_file}",
        report("after"),
    ])
    tcl = os.path.join(folder, "check.tcl")
    with open(tcl, "w") as handle:
        handle.write(script + "\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", tcl], capture_output=True, text=True,
                            timeout=120)
    log = result.stdout + result.stderr
    found = {}
    for stage, end, delay, required in re.findall(
            r"^END (\w+) (\S+) (max|min)\n(?:.*\n)*?\S+ \(\S+\)\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+-?\d+\.\d+", log, re.M):
        found[stage, end, delay] = float(required)
    return ends, found, log, result.returncode


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args(argv[1:])
    failures = 0

    def item(ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failures += not ok

    # one block, the same in every file
    blocks = {}
    for path in args.sdc:
        try:
            found = blocks_of(open(path).read())
        except OSError as error:
            item(False, f"{path}: {error.strerror}")
            continue
        item(len(found) == 1, f"{path}: {len(found)} SRAM derate blocks (one expected)")
        if len(found) == 1:
            blocks.setdefault(found[0], []).append(path)
    item(len(blocks) == 1, f"{len(blocks)} distinct SRAM derate blocks over {len(args.sdc)} files (one expected)")
    if len(blocks) != 1:
        return 1
    block = next(iter(blocks))

    # Each check is raised by 10% at each corner: setup counts back from the
    # clock edge and hold forward from it.
    for corner in args.corners.split(","):
        libs = corner_libs(corner)
        if not libs:
            item(False, f"{corner}: no Liberty files")
            continue
        with tempfile.TemporaryDirectory() as folder:
            try:
                ends, found, log, status = session(libs, block, folder)
            except (OSError, ValueError, subprocess.TimeoutExpired) as error:
                item(False, f"{corner}: timer not run ({error})")
                continue
        if status != 0 or not ends:
            item(False, f"{corner}: timer exit {status} with {len(ends)} macros\n{log[-2000:]}")
            continue
        for end in ends:
            keys = [(stage, end, delay) for stage in ("before", "after") for delay in ("max", "min")]
            if any(key not in found for key in keys):
                item(False, f"{corner} {end}: required times not read")
                continue
            setup, hold = PERIOD_PS - found["before", end, "max"], found["before", end, "min"]
            setup_after, hold_after = PERIOD_PS - found["after", end, "max"], found["after", end, "min"]
            ok = (setup > 0 and hold > 0 and setup_after >= RAISE * setup - ROUNDING_PS
                  and hold_after >= RAISE * hold - ROUNDING_PS)
            item(ok, f"{corner} {end}: setup required {found['before', end, 'max']:.2f} to "
                     f"{found['after', end, 'max']:.2f} ps, hold required {hold:.2f} to {hold_after:.2f} ps "
                     f"(each check raised {100 * (RAISE - 1):.0f}% or more)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
