# Balalaika-PBC

Balalaika-PBC is the primitive block compressor of a tile-based GPU's geometry front end. It
takes culled triangles from the tiler as global index triples, two a cycle, deals whole
primitive blocks to five compression lanes, encodes each triangle as an edge-reuse code plus
local vertex slots or new-vertex literals, and writes every block to its own region of the
parameter buffer through the L2 slice. It is one ASAP7 strip at 1.2 GHz (833 ps): a top level
(`pbc`, with the distributor, reset, L2 port and corridor), five copies of the lane partition
(`pbc_lane`) and one packer partition (`pbc_packer`), with 46 SRAM macros.

![The routed strip of release 2.0: distributor region, five lanes and the packer above the corridor](runs/signoff_7_pbc.png)

The strip is 701.6 by 139.2 um. From the west it holds the distributor region, five lanes and
the packer, above an 18 um corridor that carries every east-west bus.

## Releases

| release | commit | what changed | run record |
|---|---|---|---|
| 2.0 | `2a79c3b` | workload power: a clock gate on every macro clock pin, table and staging reads only where their data is used, more registers behind enable gates | `runs/signoff_7.rst` |
| 1.1 | `e1940cb` | the reset port stage, made as an ECO on release 1.0's routed top | `runs/signoff_6.rst`, `runs/eco_1.rst` |
| 1.0 | `d21cf98` | first release | `runs/signoff_4.rst` |

**Release 2.0 is commit `2a79c3b`** (run records `runs/signoff_7.rst`, `runs/flat_4.rst`,
`runs/gating_1.rst` and `runs/power_estimate.rst`). From a clean checkout, one `make signoff` gave
`SIGNOFF PASS` at `pbc_lane`, `pbc_packer` and `pbc` with every project check passing, and
`signoff run --release` on that build, the commands of `make signoff-release`, passed at all
three. The strip draws 307.2 mW on the workload against release 1.1's 471.4 mW, at its goal of
308.1 mW. The macro gate checks, which read only the RTL, were run on the same checkout after it;
later commits add them to `make signoff` and change documents and run records. Targets of the plan
that sign-off does not judge and that are missed are listed below and in
`scripts/targets.pending`.

Release 2.0 is built from its RTL at every level; release 1.1's reset stage is part of that RTL.
Releases 1.0 and 1.1 rebuild from their own commits (`git checkout e1940cb`, then `make signoff`
as that commit's README says).

## Targets and results

Routed figures come from `make signoff` on a clean checkout of `2a79c3b` (run record
`runs/signoff_7.rst`, with the flat timing and reports of the same build in `runs/flat_4.rst`);
placement figures from the same build, with ideal clocks at SS. Power is taken on the workload at
TT as the sign-off's power check gives it; the strip's figure is the top's, which counts the
top's own cells and each partition copy at its own run's figure. Bench figures are from the
`workload` run.

| target | specification or plan | result | run |
|---|---|---|---|
| strip power on the workload | at most 400 mW (15% below release 1.1's 471.4 mW), and the estimate's 308.1 mW since it saves more | 307.20 mW, 34.8% below release 1.1 (top's own cells 22.46 mW, five lanes and the packer) | signoff_7 |
| partition power | the estimate: 48.6 mW a lane, 43.3 mW in the packer | lane 48.35 mW (76.29 in 1.1), packer 43.00 mW (67.77) | signoff_7 |
| setup at SS after placement | WNS no worse than -42 ps before the tree | +33.4 ps lane, +21.6 ps packer, +44.9 ps top | place reports |
| setup and hold, routed, sign-off, both modes, SS, TT and FF | no negative slack | lane +4.8 ps setup, +3.8 ps hold; packer +6.0 ps, +5.2 ps; top +30.3 ps, +10.1 ps at FF and +18.2 ps at TT | signoff_7 |
| router faults, DRC, LVS | clean | 0 router faults, DRC and LVS clean at every level (the top's DRC on 36 of its 117 windows, as the command samples them) | signoff_7 |
| top global route | no overflow | no gcell edge short of tracks; 9 tracks over the router's derated capacity at placement, 2,210 on 2,067 edges after the tree and repair (miss) | top route logs |
| starting utilization, channels | 63%; at most 12 um | 62.8% of the rows in every site; 2.16 um | `make check-floorplan` |
| SLVT share | at most 32% of cells | 3.7% lane, 14.2% packer, 5.6% top | `make check-targets` |
| hold buffers | under 7% of cell area | 5.13% lane, 4.26% packer, 2.68% top | same |
| partition insertion | 245 ps published at SS, within 15 ps, spread at most 40 ps | lanes 245.9 to 247.2 ps (spread 35.6 ps), packer 234.1 ps (33.0 ps), in the strip | flat_4 |
| port registers against the mean arrival | aim of 10 ps at SS and FF | lane 8.6 and 5.4 ps; packer 11.7 and 6.9 ps (miss of 1.7 ps at SS) | `make port-offsets-<partition>` |
| trunk, `clk` to a partition pin | at most 300 ps at SS | 327.6 to 354.5 ps, all six over (miss) | flat_4 |
| trunk, two builds with a small placement change | within 5 ps at every pin | not measured again; 18.4 ps at SS in release 1.0 (miss) | `runs/pbc_trunk_2.rst` |
| insertion, `clk` to any sink, flat | at most 650 ps, with 20 ps to spare | 634.2 ps at SS (4.2 ps short of the plan's spare) | flat_4 |
| skew, flat | at most 120 ps | 78.8 ps at SS, 59.8 ps at FF | flat_4 |
| setup and hold, flat, both modes | no violation | +24.7 ps setup at SS, +6.0 ps hold at FF; boundary hops at least 24.5 ps of hold at FF | flat_4 |
| static IR drop | 3% (0.75% a partition, 2.25% top) | lane 0.56%, packer 0.43%, top 1.15%, against the limits of 0.75% a partition and 2.25% at the top | signoff_7 |
| strip and lane throughput | 2,000 and 500 triangles per 1000 cycles | 2,000.0 and 500.5 | bench `workload` |
| size | about 300,000 placed cells | 268,479 placed (5 x 28,727 + 48,148 + 76,696), routed and with hold cells | signoff_7 |
| scan shift at 100 MHz | every chain | 8 top chains and 4 a partition shifted and captured on the routed netlists | `make scan-sim` |
| macro clock gates | open exactly in the cycles that access their port | every case, 81 gates; open cycles equal the estimate's counts; fails on a gate forced open or shut and on 7 of 7 own mutants | `make gate-sim gate-sim-bad gate-mutants` |
| register clock gates | open at every load of the registers behind them, reset included | every case, 215 registers; fails on the vertex table's state gate without its reset term | `make register-gate-sim register-gate-sim-bad` |
| mutants | 26 of 30, 14 of 20 in control; release 1.1's 28 and 19 held | lane 27 and 19, packer 26 and 18, top 28 and 19 (the lane and packer below 1.1's) | signoff_7 |
| coverage | 90% of lines and branches | lane 100% and 99.7%, packer 100% and 100%, top 99.9% and 99.5% | signoff_7 |
| hand-off views | abstract and timing model as built | LEF and Liberty committed in `handoff/`; the model within 0.92 ps of the flat port figures at SS and 0.55 ps at FF | `make handoff` |
| CI time | 30 minutes | not measured for release 2.0; 2,757 s for release 1.1 (miss) | `runs/ci_c891a56.rst` |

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
| `make gate-sim gate-sim-bad gate-mutants` | every macro clock gate against its port's accesses in every case, and the bad inputs and mutants that check must catch |
| `make register-gate-sim register-gate-sim-bad` | every register behind a register clock gate that has load conditions of its own, against those conditions in every case, and a copy of the RTL with a gate's reset term removed, which that check must catch |
| `make scan-sim reset-x-sim index-sim check-reset-stage reset-edge-netlist` | scan shift and capture on the routed netlists, four-state reset, lane index checks, reset stage, reset edges on the routed netlists |
| `make handoff` | GDS, abstract, timing models at SS and FF, flat netlist, SPEF and SDC by mode; the abstract and models are committed in `handoff/` |
| `python3 tests/gen_cases.py` | regenerates `tests/cases` from the reference model |

## Status

Release 2.1 (a fixed published clock arrival) is in progress and not signed off. Main still
builds release 2.0's clock tree (`TOP_CLOCK_TREE = builder`), and every figure below is release
2.0's. Landed so far:
- the cause of the deeper top tree: the tree builder's depth over the top's 29,330 sinks moves by
  a level with a single register (`runs/pbc_clock_cause_1.rst`);
- a clock spine placed by script from the die and the partition pins (`TOP_CLOCK_TREE = spine`),
  its routed far end before any target (526.5 ps), the published SS target of 555 ps that it set,
  and padded builds with every partition pin within 9.1 ps of the far tap at SS but up to
  20.1 ps before it at FF (`runs/pbc_spine_1.rst`); not yet through the ECO stage, flat timing,
  sign-off or the stability pair;
- the published targets in `constraints/pbc_arrival.tcl` (TT and FF provisional), and the target
  check of the flat mean, the trunk against the target less the partition's figure, the taps and
  the plan's 630 ps latest sink (`scripts/check_targets.py`); the ports are still timed from each
  build's own mean;
- the register gate checks of review row P1 (`make register-gate-sim register-gate-sim-bad`);
- the flat reports' hold class table, found right (the FF figures above SS were the setup table),
  with its parser now failing on any line it does not read (`runs/flat_5.rst`).

Closed in release 2.0 (`2a79c3b`):
- the workload power: the strip from 471.4 to 307.2 mW, a lane from 76.3 to 48.35 mW and the
  packer from 67.8 to 43.00 mW, each at its goal, as the sign-off's power check gives them, with
  the before-and-after table of every power figure in `runs/signoff_7.rst`;
- the estimate before the first gated build, from the access counts of every macro port on the
  workload (`make activity power-estimate`, `runs/power_estimate.rst`), and the goals set from it;
- a clock gate (`ICGx4_ASAP7_75t_L`) on each of the 81 macro clock pins, held open by `scan_en` in
  shift, placed beside its pin and hung on the ungated tree net that leaves the least spread;
  vertex, edge and staging reads asserted only where their data is used; the lane's last-write
  copies and the packer's tracker flags behind gates enabled by every load condition;
- checks that the port-level bench cannot make: each gate open exactly in the cycles that access
  its port, in every case, with its open cycles equal to the estimate's counts, seen failing on a
  gate forced open and on one forced shut and catching 7 of 7 own mutants;
- every target of the specification measured again on the release build (table above), the
  partitions' insertion back at the published 245 ps within 15, and the hand-off views rebuilt;
- release 1.1's reset port stage taken into the RTL and bench, so that main builds one release
  from its RTL; the ECO stage and its configuration left the build and CI;
- the design review's rows P1 to P5 for this change and G1 to G6 from its closure.

Open (misses of targets that sign-off does not judge, with figure and cause):
- the trunk: 327.6 to 354.5 ps against 300 ps at all six branches. The top's tree came out a
  level deeper than release 1.1's (eight buffers to each partition pin against seven), with its
  registers at a mean of 615 ps against 565; the cause of the extra level was not found;
- the latest sink at 634.2 ps, within the specification's 650 ps but 4.2 ps short of the plan's
  20 ps spare, with the same cause;
- the trunk's stability (18.4 ps between two placement densities in release 1.0, against 5 ps),
  not measured again;
- the top's global route over the router's derated capacity after the tree (2,210 tracks on 2,067
  edges, none short of tracks);
- the packer's port registers 11.7 ps from the mean arrival at SS, against an aim of 10 ps;
- mutants below release 1.1's figures (lane 27 of 30, packer 26 of 30 and 18 of 20, against 28 and
  19), within the sign-off's bars. The survivors that gating brought are invisible at the ports
  (a write enable stuck at a macro pin behind its gated clock, a gate's clock inverted, a staging
  read left unqualified), and the gate checks catch such mutants where the port-level bench cannot;
- the packer's slot flags stay ungated, because behind their gates a slot release that frees the
  wrong slot stayed hidden from every bench run (design review G6);
- the clock trees' own power was measured (2.51 mW a lane, 4.09 mW in the packer, against 2.73 and
  4.62) and not reduced further;
- the review's bench assertion that each counter and configuration register changes only with
  its gate open (row P1) was not written; the four-state reset simulation and the idle-lane
  cases cover that row;
- a finer read qualification, on lookups whose ways are invalid or pending, would save about
  16.8 mW more over the strip and was not taken (`runs/power_estimate.rst`);
- CI time: 30 minutes aimed at, 2,757 s measured for release 1.1 (`runs/ci_c891a56.rst`).

Weaknesses found: zero-delay simulation cannot show metastability or the third edge of a reset
fall inside `open_q`'s setup window; a reset shorter than three edges may lose one beat, as the
specification states; the GDS merge does not check that each cell a partition's GDS references
is defined, and the kit's SRAM and register file cells stand as empty cells in the merged GDS;
the timer's `read_spef -path` finds no bracketed instance names, so flat runs rename the lane
copies (`flow/flat_names.py`); the flow times setup at SS and hold at SS and FF only, and sign-off
read the packer's input hold up to 5 ps below it at FF and TT, which an input hold margin covers.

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
