#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = Path("build/ci")
LEVELS = ["pbc_lane", "pbc_packer", "pbc"]


def verdict(report):
    try:
        return json.loads(Path(report).read_text()).get("verdict", "none")
    except (OSError, ValueError):
        return "unreadable"


class Run:

    def __init__(self, log_dir):
        self.log_dir = log_dir
        self.results = []
        self.lock = threading.Lock()

    def step(self, name, command, needs=()):
        missing = [path for path in needs if not Path(path).exists()]
        log = self.log_dir / f"{name}.log"
        if missing:
            log.write_text("missing input: " + " ".join(missing) + "\n")
            with self.lock:
                self.results.append((name, False, 0.0, "missing " + " ".join(missing)))
                print(f"FAIL {name}: missing {' '.join(missing)}", flush=True)
            return False
        start = time.time()
        with log.open("w") as handle:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT)
        seconds = time.time() - start
        passed = result.returncode == 0
        tail = log.read_text(errors="replace").strip().splitlines()[-1:] or [""]
        state = "PASS" if passed else "FAIL"
        with self.lock:
            self.results.append((name, passed, seconds, tail[0]))
            print(f"{state} {name} ({seconds:.0f} s): {tail[0][:160]}", flush=True)
            if not passed:
                print("\n".join(log.read_text(errors="replace").splitlines()[-30:]), flush=True)
        return passed


def signoff_step(run, level, checks, out, extra=""):
    # OPEN and PARTIAL exit 0; FAIL and ERROR do not
    command = f"signoff run signoff/{level}.toml --only {checks} --out {out} {extra}"
    return run.step(f"signoff-{level}-{checks.replace(',', '-')}", command)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skip-flow", action="store_true", help="function checks only")
    parser.add_argument("--skip-mutants", action="store_true")
    args = parser.parse_args()

    os.chdir(ROOT)
    log_dir = ROOT / OUT / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    run = Run(log_dir)

    # model and generated cases
    run.step("model-tests", "python3 -m pytest -q tests/test_model.py tests/scan tests/test_targets.py")
    # committed cases equal what the generator writes now
    fresh = OUT / "cases"
    run.step("cases-current",
             f"rm -rf {fresh} && mkdir -p {fresh}/tests {fresh}/rtl/common && "
             f"cp -r model {fresh}/ && cp tests/gen_cases.py {fresh}/tests/ && "
             f"cp rtl/common/pbc_pkg.sv {fresh}/rtl/common/ && "
             f"python3 {fresh}/tests/gen_cases.py && diff -r {fresh}/tests/cases tests/cases")

    # function checks at every level beside the layout flow, which runs partitions first
    checks = "lock,design,bench" if args.skip_mutants else "lock,design,bench,mutants"

    # the top reads the views of the routed partitions
    def flow():
        for level in LEVELS[:2]:
            run.step(f"flow-{level}", f"make place-{level}")
            run.step(f"flow-{level}-to-gds", f"make gds-{level}")
        run.step("flow-pbc", "make place-pbc")
        run.step("flow-pbc-global-route", "make route-pbc")
        run.step("flow-pbc-to-gds", "make gds-pbc")

    with ThreadPoolExecutor(max_workers=len(LEVELS) + 1) as pool:
        jobs = [pool.submit(signoff_step, run, level, checks, OUT / f"{level}-function")
                for level in LEVELS]
        if not args.skip_flow:
            jobs.append(pool.submit(flow))
        for job in jobs:
            job.result()

    if not args.skip_flow:
        for level in LEVELS:
            run.step(f"equivalence-{level}", f"make equiv-{level}")
        for level in LEVELS[:2]:
            run.step(f"equivalence-placed-{level}", f"make equiv-place-{level}")
        for level in LEVELS:
            run.step(f"equivalence-routed-{level}", f"make equiv-final-{level}")
        for level in LEVELS:
            placed = f"build/{level}/place/place.def"
            run.step(f"early-{level}", f"make early-{level}", needs=[placed])
        # routed levels: slack at every corner and mode, and the router's rules
        for level in LEVELS:
            signoff_step(run, level, "slack,routing", OUT / f"{level}-routed")
        run.step("flat-timing", "make flat-timing")
        run.step("target-checks", "make check-targets")
        run.step("floorplan-check", "make check-floorplan")
        run.step("floorplan-check-fails-on-bad-input", "make check-floorplan-bad")
        run.step("scan-simulation", "make scan-sim")
    run.step("reset-four-state", "make reset-x-sim")

    passed = sum(1 for result in run.results if result[1])
    failed = len(run.results) - passed
    print()
    for name, ok, seconds, tail in run.results:
        print(f"{'pass' if ok else 'FAIL'}  {seconds:7.0f} s  {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
