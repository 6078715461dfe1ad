#!/usr/bin/env python3

import argparse
import json
import math
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = Path("build/ci")
LEVELS = ["pbc_lane", "pbc_packer", "pbc"]
PARTITIONS = LEVELS[:2]

# Thread counts of the layout stages, given to every make call so that each
# stage's stamp is the same whichever step builds it. They equal the flow's
# own settings, so a CI build lays out exactly as a plain make does.
MAKE_PINS = {
    "PLACE_THREADS": 8,
    "PLACE_THREADS_pbc": 4,
    "CTS_THREADS": 4,
    "REPAIR_THREADS": 4,
    "ROUTE_THREADS": 4,
    "FLAT_THREADS": 8,
}

THREAD_BUDGET = 14
MEMORY_BUDGET_GB = 40

# Each step's cores, expected seconds and peak memory in GB, from the
# clean-clone run of c891a56 on 15 cores (runs/ci_c891a56.rst): the cores are
# its CPU time over its wall time, rounded, so that the budget holds work rather
# than idle reservations, and it reserves half as much memory again as its peak
# and 1 GB more. The top's slack and routing, the longest step of the longest
# chain, gets one core more than it kept busy. The expected times only rank the
# steps, so a wrong one costs time, never a result. A step not listed gets one
# core, 60 s and 4 GB. The function checks of the lane and the top were timed
# again once they ran coverage beside mutants, on four cores; the packer's
# coverage ran beside its bench in the same time, so its figures stand.
MEASURED = {
    "cases-current": (1, 37, 0.0),
    "early-pbc": (1, 460, 1.4),
    "early-pbc_lane": (1, 121, 0.6),
    "early-pbc_packer": (1, 231, 0.9),
    "equivalence-pbc": (2, 22, 1.5),
    "equivalence-pbc_lane": (2, 11, 0.8),
    "equivalence-pbc_packer": (2, 11, 0.9),
    "equivalence-placed-pbc_lane": (3, 9, 0.8),
    "equivalence-placed-pbc_packer": (2, 10, 0.9),
    "equivalence-routed-pbc": (2, 23, 1.4),
    "equivalence-routed-pbc_lane": (2, 10, 0.7),
    "equivalence-routed-pbc_packer": (2, 10, 1.0),
    "flat-timing": (4, 29, 1.7),
    "floorplan-check": (1, 10, 0.3),
    "floorplan-check-fails-on-bad-input": (1, 15, 0.3),
    "flow-pbc": (3, 28, 0.9),
    "flow-pbc-global-route": (2, 5, 0.8),
    "flow-pbc-routed": (3, 101, 2.7),
    "flow-pbc-to-gds": (1, 94, 1.2),
    "flow-pbc_lane": (3, 11, 0.6),
    "flow-pbc_lane-routed": (3, 65, 1.2),
    "flow-pbc_lane-to-gds": (1, 19, 0.5),
    "flow-pbc_lane-views": (1, 13, 0.5),
    "flow-pbc_packer": (3, 17, 0.7),
    "flow-pbc_packer-routed": (3, 109, 1.5),
    "flow-pbc_packer-to-gds": (1, 30, 0.5),
    "flow-pbc_packer-views": (1, 20, 0.6),
    "gds-merge-fails-on-bad-input": (1, 4, 0.4),
    "index-simulation": (3, 10, 0.4),
    "lane-rate": (4, 20, 0.5),
    "lane-traces-current": (4, 15, 0.5),
    "rate-cases-current": (1, 5, 0.2),
    "model-tests": (1, 3, 0.0),
    "reset-edge-netlist": (2, 6, 0.5),
    "reset-four-state": (1, 1, 0.1),
    "reset-stage-check": (1, 24, 0.3),
    "scan-simulation": (2, 45, 0.8),
    "signoff-pbc-lock-design-bench-mutants-coverage": (3, 723, 2.3),
    "signoff-pbc-slack-routing": (5, 617, 8.6),
    "signoff-pbc_lane-lock-design-bench-mutants-coverage": (3, 173, 0.7),
    "signoff-pbc_lane-slack-routing": (3, 173, 4.8),
    "signoff-pbc_packer-lock-design-bench-mutants-coverage": (3, 198, 1.1),
    "signoff-pbc_packer-slack-routing": (4, 331, 5.8),
    "target-checks": (1, 3, 0.1),
}


def verdict(report):
    try:
        return json.loads(Path(report).read_text()).get("verdict", "none")
    except (OSError, ValueError):
        return "unreadable"


class Step:

    def __init__(self, name, command, after=(), locks=(), needs=(), critical=False):
        self.name = name
        self.critical = critical
        # a function check without mutants is sized as the one with them
        self.threads, self.expect, peak = (MEASURED.get(name) or MEASURED.get(name.replace("-bench-", "-bench-mutants-"))
                                           or (1, 60, 2.0))
        self.memory = math.ceil(1.5 * peak) + 1
        self.chain = self.expect
        self.command = command
        self.after = list(after)
        self.locks = set(locks)
        self.needs = list(needs)
        self.passed = None
        self.start = None
        self.held = set()
        self.reserved = 0
        self.cores = []
        self.seconds = 0.0
        self.cpu = 0.0
        self.peak_gb = 0.0
        self.tail = ""


class Schedule:

    def __init__(self, steps, log_dir, threads, memory):
        self.steps = steps
        self.by_name = {step.name: step for step in steps}
        self.log_dir = log_dir
        cores = sorted(os.sched_getaffinity(0))
        self.threads = min(threads, len(cores))
        self.memory = memory
        self.used_threads = 0
        self.used_memory = 0
        self.held = set()
        self.running = set()
        self.order = []
        # every step is held to cores of its own, so that tools which choose their
        # own number of workers stay within the budget too
        self.free_cores = cores[:self.threads]
        self.condition = threading.Condition()
        self.origin = time.time()
        for step in steps:
            unknown = [name for name in step.after if name not in self.by_name]
            if unknown:
                raise SystemExit(f"ci: {step.name} waits for unknown steps {unknown}")
        # A step's chain is its expected time and the longest of what waits for
        # it: the chain of one such step, or the time of all such steps that
        # share a lock and so run one after another.
        later = {step.name: [] for step in steps}
        for step in steps:
            for name in step.after:
                later[name].append(step)
        for step in reversed(self.ordered()):
            chains = [after.chain for after in later[step.name]]
            for lock in {lock for after in later[step.name] for lock in after.locks}:
                chains.append(sum(after.expect for after in later[step.name] if lock in after.locks))
            step.chain = step.expect + max(chains, default=0)
        self.steps = sorted(steps, key=lambda step: (not step.critical, -step.chain))

    def ordered(self):
        # the steps with each one ahead of every step that waits for it
        order, seen = [], set()

        def visit(step):
            if step.name in seen:
                return
            seen.add(step.name)
            for name in step.after:
                visit(self.by_name[name])
            order.append(step)

        for step in self.steps:
            visit(step)
        return order

    def locks_of(self, step):
        # A step behind a failed one may rebuild that step's level, so it takes its locks too.
        locks = set(step.locks)
        for name in step.after:
            before = self.by_name[name]
            if not before.passed:
                locks |= self.locks_of(before)
        return locks

    def ready(self, step):
        if step.start is not None or any(self.by_name[name].passed is None for name in step.after):
            return False
        return not self.locks_of(step) & self.held

    def fits(self, step, room):
        # a step larger than the budget runs alone
        if not self.running:
            return True
        return (self.used_threads + min(step.threads, self.threads) <= room
                and self.used_memory + step.memory <= self.memory)

    def kept(self, waiting):
        # the cores of the longest chain's next step: one whose steps before it
        # have all started
        return max((min(step.threads, self.threads) for step in waiting
                    if step.critical and step.start is None
                    and all(self.by_name[name].start is not None for name in step.after)), default=0)

    def launch(self, step, now):
        step.start = now
        step.held = self.locks_of(step)
        step.reserved = min(step.threads, self.threads)
        step.cores = self.free_cores[:step.reserved]
        self.free_cores = self.free_cores[len(step.cores):]
        self.held |= step.held
        self.used_threads += step.reserved
        self.used_memory += step.memory
        self.running.add(step.name)
        print(f"start {step.name} at {step.start - self.origin:.0f} s on cores "
              f"{','.join(map(str, step.cores))} ({self.used_threads} threads, {self.used_memory} GB in use)",
              flush=True)
        threading.Thread(target=self.execute, args=(step,), daemon=True).start()

    def execute(self, step):
        log = self.log_dir / f"{step.name}.log"
        missing = [path for path in step.needs if not Path(path).exists()]
        if missing:
            log.write_text("missing input: " + " ".join(missing) + "\n")
            passed, tail = False, "missing " + " ".join(missing)
        else:
            environment = dict(os.environ)
            environment["MAKEFLAGS"] = " ".join(f"{name}={value}" for name, value in MAKE_PINS.items())
            try:
                cores = ",".join(map(str, step.cores))
                with log.open("w") as handle:
                    child = subprocess.Popen(["taskset", "-c", cores, "sh", "-c", step.command], cwd=ROOT,
                                             stdout=handle, stderr=subprocess.STDOUT, env=environment)
                    # the step's own use: CPU time and the largest resident set of
                    # the step and every process it waited for, read to size its
                    # thread and memory reservation
                    _, status, usage = os.wait4(child.pid, 0)
                    child.returncode = os.waitstatus_to_exitcode(status)
                step.cpu = usage.ru_utime + usage.ru_stime
                step.peak_gb = usage.ru_maxrss / 2**20
                passed = child.returncode == 0
                lines = log.read_text(errors="replace").strip().splitlines()
                tail = lines[-1] if lines else ""
            except OSError as error:
                passed, tail = False, f"not run: {error}"
        with self.condition:
            step.seconds = time.time() - step.start
            step.passed = passed
            step.tail = tail
            self.held -= step.held
            self.used_threads -= step.reserved
            self.used_memory -= step.memory
            self.free_cores = sorted(self.free_cores + step.cores)
            self.running.discard(step.name)
            self.order.append(step)
            state = "PASS" if passed else "FAIL"
            print(f"{state} {step.name} ({step.seconds:.0f} s, {step.cpu:.0f} s of CPU, {step.peak_gb:.1f} GB, "
                  f"ended at {time.time() - self.origin:.0f} s): {tail[:160]}", flush=True)
            if not passed and not missing:
                print("\n".join(log.read_text(errors="replace").splitlines()[-30:]), flush=True)
            self.condition.notify_all()

    def run(self):
        with self.condition:
            while True:
                waiting = [step for step in self.steps if step.start is None]
                if not waiting and not self.running:
                    return
                self.dispatch(waiting, time.time())
                if not self.running and all(step.start is None for step in waiting) and waiting:
                    raise SystemExit("ci: no step can start: " + " ".join(step.name for step in waiting))
                self.condition.wait()

    def dispatch(self, waiting, now):
        # The longest chain's steps start first, then the others longest chain
        # first. Steps off the longest chain leave room for its next step, so
        # that a long check started meanwhile cannot hold it back. Each step that
        # does not fit keeps its locks from those after it; the first of the
        # others that does not fit also keeps its cores from those after it that
        # would still run when the running steps are expected to free them.
        wanted, kept, free_at = set(), 0, now
        for step in waiting:
            if not self.ready(step) or self.locks_of(step) & wanted:
                continue
            room = self.threads if step.critical else self.threads - self.kept(waiting)
            if kept and now + step.expect > free_at:
                room -= kept
            if self.fits(step, room):
                self.launch(step, now)
            else:
                wanted |= self.locks_of(step)
                if not step.critical and not kept:
                    kept = min(step.threads, self.threads)
                    free_at = self.free_at(kept, now)

    def free_at(self, cores, now):
        # when the running steps are expected to leave this many cores free
        free = self.threads - self.used_threads
        for end, reserved in sorted((self.by_name[name].start + self.by_name[name].expect,
                                     self.by_name[name].reserved) for name in self.running):
            if free >= cores:
                break
            free += reserved
            now = max(now, end)
        return now


def signoff_step(level, checks, out, **options):
    # OPEN and PARTIAL exit 0; FAIL and ERROR do not
    command = f"signoff run signoff/{level}.toml --only {checks} --out {out}"
    return Step(f"signoff-{level}-{checks.replace(',', '-')}", command, **options)


def function_steps(args):
    checks = "lock,design,bench,coverage" if args.skip_mutants else "lock,design,bench,mutants,coverage"
    fresh = OUT / "cases"
    return [
        # the function checks of both tops are the longest steps
        signoff_step("pbc", checks, OUT / "pbc-function"),
        Step("model-tests", "python3 -m pytest -q tests/test_model.py tests/scan tests/test_targets.py "
                            "tests/test_power_sources.py tests/test_reset_stage.py tests/test_flat_reports_summary.py "
                            "tests/test_sram_derate.py"),
        # committed cases equal what the generator writes now
        Step("cases-current",
             f"rm -rf {fresh} && mkdir -p {fresh}/tests {fresh}/rtl/common && "
             f"cp -r model {fresh}/ && cp tests/gen_cases.py {fresh}/tests/ && "
             f"cp rtl/common/pbc_pkg.sv {fresh}/rtl/common/ && "
             f"python3 {fresh}/tests/gen_cases.py && diff -r -x reset_stage {fresh}/tests/cases tests/cases"),
        signoff_step("pbc_packer", checks, OUT / "pbc_packer-function"),
        signoff_step("pbc_lane", checks, OUT / "pbc_lane-function"),
        Step("reset-four-state", "make reset-x-sim", locks=["scan"]),
        Step("index-simulation", "make index-sim"),
        # each macro clock gate against its port's accesses, and the bad inputs and mutants it must catch
        Step("gate-simulation", "make gate-sim gate-sim-bad"),
        Step("gate-mutants", "make gate-mutants"),
        # each register behind a register gate against its load conditions, and a gate without its reset term
        Step("register-gate-simulation", "make register-gate-sim register-gate-sim-bad"),
        Step("gds-merge-fails-on-bad-input", "make check-gds-merge-bad"),
        # one lane on blocks of separate quads, at the rate the code bus allows
        Step("lane-rate", "make rate-sim"),
        # the extra benches' cases and lane traces equal what their generators write now
        Step("rate-cases-current",
             f"rm -rf {OUT}/rate_cases && python3 tests/gen_rate_cases.py {OUT}/rate_cases quads_lanes mixed_gaps "
             f"&& for name in quads_lanes mixed_gaps; do diff {OUT}/rate_cases/$name.stim tests/rate/$name.stim "
             f"&& diff {OUT}/rate_cases/$name.exp tests/rate/$name.exp || exit 1; done"),
        Step("lane-traces-current",
             f"make lane-trace LANE_TRACE_DIR={OUT}/lane_trace LANE_TRACE_OUT={OUT}/lane_traces "
             f"&& for trace in tests/rate/*.trace; do diff -q $trace {OUT}/lane_traces/$(basename $trace) || exit 1; done"),
        # the extended runs' cases equal what their generator writes now
        Step("extended-cases-current",
             f"rm -rf {OUT}/extended_cases && python3 tests/gen_extended_cases.py --folder {OUT}/extended_cases "
             f"&& diff -r {OUT}/extended_cases tests/extended"),
    ]


def flow_steps():
    steps = []
    gds = {level: f"flow-{level}-to-gds" for level in LEVELS}

    final = {level: f"flow-{level}-routed" for level in LEVELS}

    # The partitions lay out side by side, and each writes its views for the
    # top. The GDS merge waits for nothing that reads the routed database, so it
    # runs beside the views. The steps to the top's routed database and its
    # slack and routing are the longest chain, which keeps its cores.
    for level in reversed(PARTITIONS):
        steps.append(Step(f"flow-{level}", f"make place-{level}", locks=[level], critical=True))
        steps.append(Step(final[level], f"make build/{level}/final/{level}.def", after=[f"flow-{level}"],
                          locks=[level], critical=True))
        steps.append(Step(f"flow-{level}-views", f"make views-{level}", after=[final[level]], locks=[level],
                          critical=True))
        steps.append(Step(gds[level], f"make gds-{level}", after=[final[level]], locks=[f"{level}-gds"]))

    # the top starts once both partitions' views exist
    steps.append(Step("flow-pbc", "make place-pbc", after=[f"flow-{level}-views" for level in PARTITIONS],
                      locks=["pbc"], critical=True))
    steps.append(Step("flow-pbc-global-route", "make route-pbc", after=["flow-pbc"], locks=["pbc"],
                      critical=True))
    steps.append(Step(final["pbc"], "make build/pbc/final/pbc.def", after=["flow-pbc-global-route"],
                      locks=["pbc"], critical=True))
    steps.append(Step(gds["pbc"], "make gds-pbc", after=[final["pbc"]] + [gds[part] for part in PARTITIONS],
                      locks=["pbc-gds"]))

    # the reset checks on the routed netlists
    steps.append(Step("reset-stage-check", "make check-reset-stage", after=[final["pbc"]], locks=["pbc"]))
    steps.append(Step("reset-edge-netlist", "make reset-edge-netlist", after=list(final.values())))

    # the floorplan checks, which share the top's lock with its early sign-off
    steps.append(Step("floorplan-check", "make check-floorplan", after=["flow-pbc"], locks=["pbc"]))
    steps.append(Step("floorplan-check-fails-on-bad-input", "make check-floorplan-bad", after=["flow-pbc"],
                      locks=["pbc"]))

    # slack and routing of each routed level; the top's is the longest step of all
    for level in reversed(LEVELS):
        steps.append(signoff_step(level, "slack,routing", OUT / f"{level}-routed", after=[final[level]],
                                  critical=level == "pbc"))
    steps.append(Step("flat-timing", "make flat-timing", after=list(final.values()), locks=["flat"]))
    steps.append(Step("target-checks", "make check-targets", after=["flat-timing"], locks=["flat"]))

    for level in LEVELS:
        placed = "flow-pbc" if level == "pbc" else f"flow-{level}"
        steps.append(Step(f"equivalence-{level}", f"make equiv-{level}", after=[placed], locks=[level]))
    for level in PARTITIONS:
        steps.append(Step(f"equivalence-placed-{level}", f"make equiv-place-{level}", after=[f"flow-{level}"],
                          locks=[level]))
    for level in LEVELS:
        steps.append(Step(f"equivalence-routed-{level}", f"make equiv-final-{level}",
                          after=[gds[level]] + ([gds[part] for part in PARTITIONS] if level == "pbc" else []),
                          locks=[level]))
    for level in LEVELS:
        placed = "flow-pbc" if level == "pbc" else f"flow-{level}"
        steps.append(Step(f"early-{level}", f"make early-{level}", after=[placed], locks=[level],
                          needs=[f"build/{level}/place/place.def"]))

    steps.append(Step("scan-simulation", "make scan-sim", after=list(final.values()), locks=["scan"]))
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skip-flow", action="store_true", help="function checks only")
    parser.add_argument("--skip-mutants", action="store_true")
    parser.add_argument("--threads", type=int, default=THREAD_BUDGET, help="threads at any time")
    parser.add_argument("--memory", type=int, default=MEMORY_BUDGET_GB, help="GB at any time")
    args = parser.parse_args()

    os.chdir(ROOT)
    log_dir = ROOT / OUT / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)

    # the schedule ranks the steps by the chains behind them
    steps = function_steps(args)
    if not args.skip_flow:
        steps += flow_steps()
    schedule = Schedule(steps, log_dir, args.threads, args.memory)
    print(f"{len(steps)} steps in at most {schedule.threads} threads and {args.memory} GB", flush=True)
    schedule.run()

    passed = sum(1 for step in schedule.order if step.passed)
    failed = len(schedule.order) - passed
    print()
    # each step with its start, wall time, reserved threads, CPU time, peak
    # memory, and the time it stood ready but waited for threads, memory or a lock
    print("       start     wall  threads       CPU   peak GB    held  step")
    for step in schedule.order:
        ready = max([schedule.by_name[name].start + schedule.by_name[name].seconds for name in step.after],
                    default=schedule.origin)
        held = max(0.0, step.start - max(ready, schedule.origin))
        print(f"{'pass' if step.passed else 'FAIL'}  {step.start - schedule.origin:7.0f} s "
              f"{step.seconds:7.0f} s  {step.reserved:7d}  {step.cpu:7.0f} s  {step.peak_gb:8.1f}  "
              f"{held:5.0f} s  {step.name}")
    print(f"{passed} passed, {failed} failed in {time.time() - schedule.origin:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
