# Balalaika-PBC

Balalaika-PBC is the primitive block compressor of a tile-based GPU's geometry front end. It
takes culled triangles from the tiler as global index triples, two a cycle, deals whole
primitive blocks to five compression lanes, encodes each triangle as an edge-reuse code plus
local vertex slots or new-vertex literals, and writes every block to its own region of the
parameter buffer through the L2 slice. It is one ASAP7 strip at 1.2 GHz (833 ps): a top level
(`pbc`, with the distributor, reset, L2 port and corridor), five copies of the lane partition
(`pbc_lane`) and one packer partition (`pbc_packer`), with 46 SRAM macros.

![The routed strip of release 2.1's build: distributor region, five lanes and the packer above the corridor](runs/signoff_8_pbc.png)

The strip is 701.6 by 139.2 um. From the west it holds the distributor region, five lanes and
the packer, above an 18 um corridor that carries every east-west bus.

## Releases

| release | commit | what changed | run record |
|---|---|---|---|
| 2.1 | `56861c1` (layout), `376efd7` (hand-off views) | lane code beats packed across triangles, list read-ahead, insert admission; SRAM check derate; hold cell rule; coverage in CI | `runs/signoff_8.rst` |
| 2.0 | `2a79c3b` | workload power: macro clock gates, qualified reads, register gates | `runs/signoff_7.rst` |
| 1.1 | `e1940cb` | the reset port stage | `runs/signoff_6.rst`, `runs/eco_1.rst` |
| 1.0 | `d21cf98` | first release | `runs/signoff_4.rst` |

Release 2.1 is not signed off. `make signoff` on the build of `56861c1` gave `SIGNOFF PASS` at
`pbc_packer` only: the lane misses hold at FF by 2.3 ps at 34 `tri_data` inputs, the lane's and
the strip's workload power are over their goals, and the top's `rebuilt` check compared release
2.0's hand-off models with the new ones, which were committed after the run. These misses, and
the clock tree misses of `make check-targets` below, are listed in `signoff/pending` and
`scripts/targets.pending`, so that sign-off now reports them as open. Figures below come from that build (run record `runs/signoff_8.rst`) unless a
row names another. Releases 1.0 to 2.0 rebuild from their own commits with `make signoff`.

## Targets and results

| target | specification or plan | result | run |
|---|---|---|---|
| lane rate, separate quads | about 0.47 triangles a cycle | 0.457 (0.334 in release 2.0); two literals a triangle 0.448, three 0.322 | `make rate-sim` |
| strip and lane throughput | 2,000 and 500 per 1000 cycles | 2,000.0 and 500.5 | bench `workload` |
| setup and hold, routed, both modes, SS, TT and FF | no negative slack | lane +14.1 ps setup, **-2.3 ps hold at FF (miss)**; packer +16.1, +5.0 ps; top +45.9 ps, +10.6 ps at FF | signoff_8 |
| flat setup and hold, both modes | no violation | +30.7 ps setup at SS, +7.3 ps hold at FF; boundary hops at least 19.6 ps at FF | signoff_8 |
| partition insertion | 245 ps within 15, spread at most 40 | lanes 259.2 to 260.3 ps (**two over 260**, spread 34.1), packer 248.0 ps (**spread 47.9, miss**) | signoff_8 |
| insertion and skew, flat | at most 650 ps; 120 ps | **latest sink 667.8 ps (miss)**, skew 75.5 ps at SS | signoff_8 |
| hold cells, every inserted one | under 7% of cell area | lane 5.18%, packer 5.12%, top 2.95% (release 2.0 by this rule: 5.29, 4.47, 2.99) | signoff_8 |
| workload power | 400 mW; goals 308.1 mW strip, 48.6 mW lane | strip 310.43 mW, lane 49.02 mW, packer 42.87 mW (goals missed, open) | signoff_8 |
| static IR drop | 0.75% a partition, 2.25% top | lane 0.35%, packer 0.40%, top 1.16% | signoff_8 |
| outline, utilization | die 97,700 um2; 63% to start | 701.6 by 139.2 um; lane rows 68.0% (miss, kept at release 2.0's width) | `make check-floorplan` |
| mutants, coverage | 26 of 30, 14 of 20; 90% | lane 26/30 and 20/20 (26 and 19 by the released bench alone), packer 26 and 19, top 28 and 18; branches lane 99.5%, top 99.6% | signoff_8, lane and top with the extended `lanes` case |
| trunk, mean arrival, taps | release 2.1's clock work, deferred | open as listed in `scripts/targets.pending` | signoff_8 |
| CI time | 30 minutes | 1,153 s for the last landing before release 2.1 | CI |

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
- the documents' corrections on tiler stream cycles, rates of sequential and short blocks,
  ignored configuration bits, a late reset fall and a pending row's figure.

Open:
- the lane's hold at FF: 34 `tri_data` inputs up to 2.3 ps short at sign-off. Their port gate
  clocks them late, and the flow's ECO neither sees the miss (its two-corner session reads the
  fast corner's hold about 10 ps high) nor pads them within its setup margin;
- workload power over the goals of release 2.0's estimate: lane 49.02 mW against 48.6, strip
  310.43 mW against 308.1 (`signoff/pending`), from the repair's logic and a larger clock tree;
- the lane's rows at 68.0% against the 63% that sized the fixed outline;
- no `make signoff` from a clean checkout of the final commit and no `make signoff-release`; at a
  release the lane's mutants count the released bench alone, 26 of 30 against the bar of 26;
- lane branch coverage 99.5% (99.7% in release 2.0), and mutants below release 2.0's in places
  (lane 26 of 30 against 27, top control 18 of 20 against 19). The verification reference gives
  the reason for every survivor and every missed branch: each is unreachable from the ports or
  changes only the timing of writes, which the bench does not judge;
- release 2.1's clock work (published arrival, trunk, taps, spine) is deferred, and its misses
  stand in `scripts/targets.pending` as release 2.0 measured them; the spine flow stays in the
  tree as `TOP_CLOCK_TREE = spine`, not the default;
- the clock trees in flat timing: the latest sink at 667.8 ps against the specification's 650
  (643.5 ps on the first layout of the same build: the top's builder tree moved by about 24 ps),
  lanes 1 and 3 at 260.3 and 260.1 ps against the published 245 within 15, and the packer's
  spread at 47.9 ps against 40; `make check-targets` fails on the first two;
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
