# Balalaika-PBC

Balalaika-PBC is the primitive block compressor of a tile-based GPU's geometry front end. It
takes culled triangles from the tiler as global index triples, two a cycle, deals whole
primitive blocks to five compression lanes, encodes each triangle as an edge-reuse code plus
local vertex slots or new-vertex literals, and writes every block to its own region of the
parameter buffer through the L2 slice. It is one ASAP7 strip at 1.2 GHz (833 ps): a top level
(`pbc`, with the distributor, reset, L2 port and corridor), five copies of the lane partition
(`pbc_lane`) and one packer partition (`pbc_packer`), with 46 SRAM macros.

![The routed strip of release 2.1's build of 2202333: distributor region, five lanes and the packer above the corridor](runs/signoff_10_pbc.png)

The strip is 701.6 by 139.2 um. From the west it holds the distributor region, five lanes and
the packer, above an 18 um corridor that carries every east-west bus.

## Releases

| release | commit | what changed | run record |
|---|---|---|---|
| 2.1 | `2202333` (layout of `6574f80`, hand-off views `a5bc1ff`) | lane code beats packed across triangles, list read-ahead, insert admission; SRAM check derate; hold cell rule; coverage in CI; port budgets of two-corner sessions | `runs/signoff_8.rst`, `runs/signoff_9.rst`, `runs/signoff_10.rst` |
| 2.0 | `2a79c3b` | workload power: macro clock gates, qualified reads, register gates | `runs/signoff_7.rst` |
| 1.1 | `e1940cb` | the reset port stage | `runs/signoff_6.rst`, `runs/eco_1.rst` |
| 1.0 | `d21cf98` | first release | `runs/signoff_4.rst` |

Release 2.1 is not signed off. `make signoff` from a clean clone of `2202333` passed every
project check and gave `SIGNOFF PASS` at `pbc_packer` and `SIGNOFF OPEN` at `pbc_lane` and
`pbc`. The only open items are the lane's and the strip's workload power goals, listed in
`signoff/pending`, and at the top the lane's open verdict. Every level's layout is the same file
as in the builds of `a84b26e` and `6574f80`. Figures below come from the build of `2202333`
(run record `runs/signoff_10.rst`, which repeats `runs/signoff_9.rst` in every figure but
coverage) unless a row names another. Releases 1.0 to 2.0 rebuild from their own commits with
`make signoff`.

## Targets and results

| target | specification or plan | result | run |
|---|---|---|---|
| lane rate, separate quads | about 0.47 triangles a cycle | 0.457 (0.334 in release 2.0); two literals a triangle 0.448, three 0.322 | `make rate-sim` |
| strip and lane throughput | 2,000 and 500 per 1000 cycles | 2,000.0 and 500.5 | bench `workload` |
| setup and hold, routed, both modes, SS, TT and FF | no negative slack | lane +7.2 ps setup, +4.0 ps hold at FF; packer +8.8, +6.1 ps; top +36.3, +8.8 ps | signoff_10 |
| flat setup and hold, both modes | no violation | +28.3 ps setup at SS, +6.3 ps hold at FF; boundary hops at least 21.8 ps at FF | signoff_10 |
| partition insertion | 245 ps within 15, spread at most 40 | lanes 260.3 to 260.7 ps (**all five over 260**, spread 33.2), packer 247.2 ps (**spread 46.9 at SS, miss**, listed) | signoff_10 |
| insertion and skew, flat | at most 650 ps; 120 ps | latest sink 583.4 ps, skew 49.6 ps at SS | signoff_10 |
| hold cells, every inserted one | under 7% of cell area | lane 5.35%, packer 6.54%, top 3.66% (release 2.0 by this rule: 5.29, 4.47, 2.99) | signoff_10 |
| workload power | 400 mW; goals 308.1 mW strip, 48.6 mW lane | strip 311.40 mW, lane 49.12 mW, packer 42.97 mW (**goals missed**, open) | signoff_10 |
| static IR drop | 0.75% a partition, 2.25% top | lane 0.38%, packer 0.40%, top 1.16% | signoff_10 |
| outline, utilization | die 97,700 um2; 63% to start | 701.6 by 139.2 um; lane rows 68.0% (miss, kept at release 2.0's width) | `make check-floorplan` |
| mutants, coverage | 26 of 30, 14 of 20; 90% | lane 26/30 and 20/20 (26 and 19 by the released bench alone), packer 26 and 19, top 28 and 18; branches lane 100% and top 99.9% with two unreachable lane branches excluded (lane 99.5% counted in full) | signoff_10 |
| trunk, mean arrival, taps | release 2.1's clock work, deferred | trunk and SS mean arrival (563.4 ps) met; FF mean arrival 366.2 ps and the taps open as listed in `scripts/targets.pending` | signoff_10 |
| CI time | 30 minutes | 1,072 s for the landing of `2eabc43`; 1,405 s in a rehearsal of `20700cf` from a clean clone | CI |

## Building and signing off

The project needs the installed `signoff` command, which is its sign-off, and the tools that
`tools/README.rst` lists with their versions and the steps they run. `build/` holds every result
and is not committed. The flow's stages and settings are described in `flow/README.rst`.

| command | does |
|---|---|
| `make signoff` | every level from its RTL to GDS, the whole `signoff run` of both partitions (while the hand-off views are built) and then of the top, and every project check below, the gate checks included |
| `make signoff-release` | `signoff run --release` at every level on the build that `make signoff` left |
| `make ci` | the test command that `.ci/run` calls: the function checks at every level, every level to GDS, equivalence, early sign-off, slack and routing, flat timing, target, floorplan, scan, reset, index and gate checks (`scripts/ci.py`) |
| `make gds`, `make gds-pbc` | the partitions, then the top, to GDS |
| `make flat-timing check-targets flat-reports` | flat timing of the strip at SS and FF, the targets that sign-off does not judge, the flat clock and hold reports |
| `make activity power-estimate` | macro port accesses on the workload and the power estimate made from them (`runs/power_estimate.rst`) |
| `make rate-sim`, `make lane-trace` | one lane's rate on separate quads; the lane replay bench's traces |
| `make gate-sim gate-sim-bad gate-mutants` | every macro clock gate against its port's accesses in every case, and the bad inputs and mutants that check must catch |
| `make register-gate-sim register-gate-sim-bad` | every register behind a register clock gate that has load conditions of its own, against those conditions in every case, and a copy of the RTL with a gate's reset term removed, which that check must catch |
| `make scan-sim reset-x-sim index-sim check-reset-stage reset-edge-netlist` | scan shift and capture on the routed netlists, four-state reset, lane index checks, reset stage, reset edges on the routed netlists |
| `make handoff` | GDS, abstract, timing models at SS and FF, flat netlist, SPEF and SDC by mode; the abstract and models are committed in `handoff/` |
| `python3 tests/gen_cases.py` | regenerates `tests/cases` from the reference model |
| `python3 tests/gen_extended_cases.py` | regenerates `tests/extended`, released cases with traffic of their own appended, which the bench's runs read |

## Status

Closed in release 2.1:
- a lane on literal-heavy blocks: code beats packed across triangles, four list beats read
  ahead, and the vertex insert admission at a load of four; `make rate-sim` fails on release
  2.0's lane (0.334) and passes at 0.457, in `make signoff` and CI;
- the SRAM derate on the macros' setup and hold checks, in every partition SDC and the flat SDCs
  (`make check-sram-derate`);
- hold cells counted by one rule (`flow/hold_cells.tcl`) in the repair's stop, the summaries and
  `check_targets.py hold-share`, the ECO's pads included;
- coverage in CI's function checks at every level; the extra benches for coverage and mutants
  (`quads_lanes` at the top, a lane replay of recorded traces), held current in CI;
- the lane's input hold at FF: the flow's sessions with both corners loaded now move the port
  budgets by the gap between their shared reference register and the registers at each corner's
  mean (`constraints/pbc_reference_gaps.tcl`), and read the wires before the SDC, so the ECO
  sees what sign-off sees; the lane's hold at FF is +4.0 ps;
- the released bench's `lanes` run reads an extended case (`tests/extended`, with its
  generator) that catches the lane's edge valid gate mutant;
- one `make signoff` from a clean clone of the final flow commit, every project check passing;
- the lane output stage's two unreachable branches excluded from coverage with their reasons,
  so the lane's lines and branches are covered in full;
- each partition's clock spread in the strip judged by `check_targets.py clock` at every
  corner;
- the documents' corrections on tiler stream cycles, rates of sequential and short blocks,
  ignored configuration bits, a late reset fall and a pending row's figure.

Open:
- workload power over the goals of release 2.0's estimate: lane 49.12 mW against 48.6, strip
  311.40 mW against 308.1 (`signoff/pending`), so the lane and the top are `SIGNOFF OPEN`; the
  specification's 400 mW is met. Of the lane's 0.78 mW rise in its cells, about 0.6 mW is the
  pack's shifters and registers and the rest a larger clock tree and repair (run record
  `runs/signoff_10.rst`). Lane trials with the shifters' inputs held at zero or larger clock
  tree clusters came to 48.79 to 49.05 mW, none at the goal (`runs/power_trials_1.rst`), and
  none is in the tree;
- `make signoff-release` on the same build gave `SIGNOFF PASS` at `pbc_packer` and `SIGNOFF
  FAIL` at `pbc_lane` and `pbc` on the power goals alone (and at the top on the lane's verdict),
  since a release allows nothing open; the lane's released bench catches 26 of its 30 mutants,
  at the bar;
- the lane's rows at 68.0% against the 63% that sized the fixed outline;
- mutants below release 2.0's in places (lane 26 of 30 against 27, top control 18 of 20
  against 19). Traffic aimed at the lane's tag compare survivor and the top's two control
  survivors caught none of them. The verification reference gives the reason for every
  survivor: each is unreachable from the ports or changes only the timing of writes, which the
  bench does not judge;
- release 2.1's clock work (published arrival, trunk, taps, spine) is deferred. The top's tree
  came out a level shallower in this build than in that of `56861c1` (latest sink 583.4 against
  667.8 ps), so its trunk, SS mean arrival and latest sink now meet their figures; the FF mean
  arrival (366.2 ps against 350 within 15) and the taps stay listed in `scripts/targets.pending`,
  and the spine flow stays in the tree as `TOP_CLOCK_TREE = spine`, not the default;
- every lane's tree at 260.3 to 260.7 ps from its pin against the published 245 within 15, and
  the packer's spread at 46.9 ps at SS against 40, where two staging macros are clocked ahead of
  its flip-flops (both listed in `scripts/targets.pending`);
- the packer's hold cells at 6.54% of its cell area, up from 5.12%, since its route stage's
  repair now reads the ports with the gaps and its own ECO input margin (8 ps) was set before
  them;
- the plan's misses of earlier releases: the trunk's stability, the top's derated global-route
  capacity and the packer's port offset.

No ECO script or patch of an earlier release remains in the tree.

## Folders

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level (`common/`, `lane/`, `packer/`, `top/`) |
| `tb/`, `tests/` | testbench and its models, bound checkers, reference-model cases and tests |
| `model/` | reference model and decoder |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout scripts and settings; tool commands and the synthesis script |
| `scripts/` | CI, floorplan, scan, reset-stage and target checks, power estimate |
| `signoff/` | sign-off configurations, locked limits, pending misses |
| `handoff/` | the strip's committed abstract and timing models |
| `doc/` | specification, interface, plan, integration notes, design review, verification, scan |
| `runs/` | run table, run records and pictures |
