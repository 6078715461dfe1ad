# Balalaika-PBC

Balalaika-PBC is the primitive block compressor of a tile-based GPU's geometry front end. It
takes culled triangles from the tiler as global index triples, two a cycle, deals whole
primitive blocks to five compression lanes, encodes each triangle as an edge-reuse code plus
local vertex slots or new-vertex literals, and writes every block to its own region of the
parameter buffer through the L2 slice. It is one ASAP7 strip at 1.2 GHz (833 ps): a top level
(`pbc`, with the distributor, reset, L2 port and corridor), five copies of the lane partition
(`pbc_lane`) and one packer partition (`pbc_packer`), with 46 SRAM macros.

![The routed strip of release 2.1's build of 4d9812c: distributor region, five lanes and the packer above the corridor](runs/signoff_11_pbc.png)

The strip is 701.6 by 139.2 um. From the west it holds the distributor region, five lanes and
the packer, above an 18 um corridor that carries every east-west bus.

## Releases

| release | commit | what changed | run record |
|---|---|---|---|
| 2.1 | `4d9812c` (partition layouts of `17dd0c0`, top of `117e631`, hand-off views `54d3c30`) | lane code beats packed across triangles, list read-ahead, insert admission; SRAM check derate; hold cell rule; coverage in CI; port budgets of two-corner sessions; lane table state in gated groups and a leaner lane tree for workload power; packer macros clocked with its registers; the lanes' insertion republished at 230 ps | `runs/signoff_8.rst` to `runs/signoff_11.rst` |
| 2.0 | `2a79c3b` | workload power: macro clock gates, qualified reads, register gates | `runs/signoff_7.rst` |
| 1.1 | `e1940cb` | the reset port stage | `runs/signoff_6.rst`, `runs/eco_1.rst` |
| 1.0 | `d21cf98` | first release | `runs/signoff_4.rst` |

Release 2.1 is signed off. `make signoff` from a clean clone of `4d9812c` gave `SIGNOFF PASS`
at `pbc_lane`, `pbc_packer` and `pbc` and passed every project check, and `make
signoff-release` on the same build gave `SIGNOFF PASS` at every level. Figures below come from that build (run
record `runs/signoff_11.rst`) unless a row names another run. The lane and packer layouts are
the same files as in the build of `17dd0c0`, and the top's as in that of `117e631`. Releases
1.0 to 2.0 rebuild from their own commits with `make signoff`.

## Targets and results

| target | specification or plan | result | run |
|---|---|---|---|
| lane rate, separate quads | about 0.47 triangles a cycle | 0.457 (0.334 in release 2.0); two literals a triangle 0.448, three 0.322 | `make rate-sim` |
| strip and lane throughput | 2,000 and 500 per 1000 cycles | 2,000.0 and 500.5 | bench `workload` |
| setup and hold, routed, both modes, SS, TT and FF | no negative slack | lane +4.0 ps setup, +0.8 ps hold; packer +10.2, +5.2 ps; top +33.9, +6.9 ps | signoff_11 |
| flat setup and hold, both modes | no violation | +26.9 ps setup at SS, +5.4 ps hold at FF; boundary hops at least 24.4 ps at FF | signoff_11 |
| partition insertion at SS | published figure within 15 (lanes 230 ps, packer 245 ps); spread at most 40 at every corner | lanes 230.0 to 230.3 ps, spread 33.3 ps; packer 254.2 ps, spread 34.4 ps | signoff_11 |
| insertion and skew, flat | at most 650 ps; 120 ps | latest sink 580.0 ps, skew 62.5 ps at SS | signoff_11 |
| hold cells, every inserted one | under 7% of cell area | lane 5.02%, packer 6.38%, top 2.78% | signoff_11 |
| workload power | 400 mW; goals 308.1 mW strip, 48.6 mW lane, 43.3 mW packer | strip 307.32 mW, lane 48.33 mW, packer 43.13 mW (311.40, 49.12 and 42.97 before) | signoff_11 |
| static IR drop | 0.75% a partition, 2.25% top | lane 0.31%, packer 0.42%, top 1.15% | signoff_11 |
| outline, utilization | die 97,700 um2; 63% to start | 701.6 by 139.2 um; lane rows 68.2% (**miss**, listed; three attempts in `runs/lane_rows_1.rst`) | `make check-floorplan` |
| mutants, coverage | 26 of 30, 14 of 20; 90% | lane 27/30 and 19/20 (27 and 18 by the released bench alone), packer 26 and 19, top 28 and 18; lines and branches lane 100% and top 99.95% and 99.87%, with two unreachable lane branches excluded | signoff_11 |
| mean arrival, trunk, taps | release 2.1's clock work | mean arrival 550.6 ps at SS and 362.8 ps at FF (published 555 and 350 within 15) met; trunks to lane 1 (308.0 ps) and the packer (281.7 ps) and the taps open, listed in `scripts/targets.pending` | signoff_11 |
| CI time | 30 minutes | 1,386 s for the landing of `6e0ad47` | CI |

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
- the workload power goals: the lane's vertex and edge table state sits in groups of sets, each
  clocked only when a resolved triangle writes into it or a block start clears the table, and
  the lane's tree takes leaves of up to 40 sinks within 60 um; the lane draws 48.33 mW (49.12
  before) and the strip 307.32 mW (311.40), both under their goals (run records
  `runs/power_trials_2.rst`, `runs/signoff_11.rst`);
- the packer's spread: its staging macros' gates hang behind one or two delay buffers where no
  net of its register tree is late enough, and every sink of the packer lies within 34.4 ps at
  SS in the strip (46.9 before);
- the lanes' insertion: their larger leaves bring it to 230.0 to 230.3 ps from the pin in the
  strip, a longer root delay left the lane's input ports short of setup or hold in every trial,
  so the figure is measured again and published at 230 ps within 15 in the integration notes,
  and `check_targets.py clock` holds each partition to its own figure;
- the top's tree built from `BUFx16f` and `BUFx24` alone, which brought the mean arrival back to
  550.6 ps at SS (594.8 with `BUFx12` on the new placement) and the FF mean arrival to 362.8 ps,
  within the published 350 ps;
- the SRAM derate on the macros' setup and hold checks, in every partition SDC and the flat SDCs
  (`make check-sram-derate`);
- hold cells counted by one rule (`flow/hold_cells.tcl`) in the repair's stop, the summaries and
  `check_targets.py hold-share`, the ECO's pads included; the packer stands at 6.38%;
- coverage in CI's function checks at every level; the extra benches for coverage and mutants
  (`quads_lanes` at the top, a lane replay of recorded traces), held current in CI;
- the lane's input hold at FF, with the port budgets moved by the reference gaps of the flow's
  two-corner sessions (`constraints/pbc_reference_gaps.tcl`);
- the released bench's `lanes` run reads an extended case (`tests/extended`, with its
  generator) whose traffic catches the lane's edge valid gate mutant and two mutants of the
  table groups;
- the lane output stage's two unreachable branches excluded from coverage with their reasons;
- each partition's clock spread judged by `check_targets.py clock` at every corner, as the
  integration notes now state;
- `make signoff` from a clean clone of `4d9812c`, with `SIGNOFF PASS` at every level and every
  project check passing, and `make signoff-release` on that build passing at every level; the
  commits after `4d9812c` change only documents and run records, none of them an input of the
  build.

Open:
- the lane's rows start at 68.2% against the 63% that sized the fixed outline, listed in
  `scripts/floorplan.pending`: synthesis at high effort (67.6%), the packer and the distributor
  region narrowed to 64% with the width shared among the lanes (67.7%), and both (67.0%) fall
  short, and the 259 um2 that 64% needs is three quarters of what the code-bus repair added
  (`runs/lane_rows_1.rst`);
- release 2.1's clock work beyond the published arrival: the trunks to lane 1 (308.0 ps against
  325 within 15) and to the packer (281.7 ps against 310 within 15) and the taps (the lanes' pins
  26.3 to 52.7 ps after the packer's at SS) stay listed in `scripts/targets.pending`; the spine
  flow stays in the tree as `TOP_CLOCK_TREE = spine`, not the default, and its
  `PARTITION_INSERTION_PS` still names the earlier 246.5 ps;
- the lane's hold at FF is +0.8 ps in sign-off, on its input ports;
- the lane's control mutants by the released bench alone are 18 of 20 against 19 before: the
  new draw holds the edge valid group gate's enable stuck at 1, which loads the same bits again
  and changes the power only; the verification reference gives the reason for every survivor;
- gating reads whose macro word decides nothing (about 2.2 mW a lane on the workload) is not
  done, since the released bench's gate checks hold every read gate open exactly at the reads
  that stage 2 takes (`runs/power_trials_2.rst`);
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
