# Balalaika-PBC

Balalaika-PBC is the primitive block compressor of a tile-based GPU's geometry front end. It
takes culled triangles from the tiler as global index triples, two a cycle, deals whole
primitive blocks to five compression lanes, encodes each triangle as an edge-reuse code plus
local vertex slots or new-vertex literals, and writes every block to its own region of the
parameter buffer through the L2 slice. It is one ASAP7 strip at 1.2 GHz (833 ps): a top level
(`pbc`, with the distributor, reset, L2 port and corridor), five copies of the lane partition
(`pbc_lane`) and one packer partition (`pbc_packer`), with 46 SRAM macros.

![The placed top level at five lanes (run top-2)](runs/pbc_place_2.png)

The strip is 699 by 139 um. From the west it holds the distributor region, five lanes and the
packer, above an 18 um corridor that carries every east-west bus.

The design is **not signed off**. All three levels are now routed to GDS by `make gds gds-pbc`
(flow at `20d9962`, RTL at `87655eb`): the top's clock tree takes the partitions as sinks offset
by their routed insertion, its scan chains are reordered by leaf clock net after the tree, and its
GDS holds the partitions' own layouts. Flat timing across the hierarchy (`make flat-timing`,
`runs/flat_1.rst`) met setup and hold at SS and FF in both modes, with a latest clock sink at
613.6 ps (limit 650) and 68.6 ps of skew (limit 120). The whole `signoff run` of the top and of
the rebuilt partitions has not been run at the figures' commit; see Status.

## Targets and results

Placement figures come from the clean-clone CI run of commit `aa47ab7` (`runs/ci_aa47ab7.rst`,
rows lane-4, packer-6 and top-4 of `runs/runs.csv`), whose RTL and placement scripts are
unchanged since. Timing before the clock tree is at SS with scan flip-flops, ideal clocks at the
planned insertion with 5% spread, 5% derates and 25 ps of uncertainty. Routed figures are the
whole sign-off runs of the partitions (`runs/signoff_partitions_1.rst`: flow at `90a47e0`, RTL
and cases at `5afdb8e`). Bench
figures are from the `workload` run.

| target | specification | result | run |
|---|---|---|---|
| setup at SS after placement, lane | 833 ps; WNS no worse than -42 ps before the tree | +26.1 ps | lane-4 |
| same, packer | same | +12.2 ps | packer-6 |
| same, top after global route | same | +18.4 ps | top-4 |
| setup and hold, routed lane, sign-off | no negative slack, SS and FF, both modes | +9.4 ps setup, +4.3 ps hold | `runs/signoff_partitions_1.rst` |
| same, routed packer | same | +4.0 ps setup, +0.3 ps hold | same |
| router DRC, DRC, LVS, partitions | clean | 0 router violations; DRC and LVS pass | same |
| top global route | no overflow | 6 tracks over the router's derated capacity (M2 1, M4 3, M6 2), all with free tracks | top-4 |
| starting utilization | 63% | 62.8 to 62.9% of the rows in every site; 65% after placement | floorplan check |
| channels between partitions | at most 12 um | 2.16 um (2.0 um west of lane 0) | top-2 |
| SLVT share | at most 32% of cells | 2.1% lane, 3.5% packer, 6.0% top | lane-4, packer-6, top-4 |
| strip throughput | 2,000 triangles per 1000 cycles | 2,000.0 | bench `workload` |
| lane throughput with input | 500 triangles per 1000 cycles | 500.5 | bench `workload` |
| partition insertion | about 300 ps published, spread at most 40 ps | 245 ps published; spread 37.8 ps lane, 26.9 ps packer (trial trees, estimates) | `runs/pbc_lane_cts_1.rst` |
| size | about 300,000 placed cells | 225,131 placed (5 x 24,973 + 41,851 + 58,415) | lane-4, packer-6, top-4 |
| insertion, `clk` to any sink, flat | at most 650 ps | top tree not built | open |
| skew, flat | at most 120 ps | top tree not built | open |
| hold at SS and FF, flat | no violation | partitions met alone; top not repaired | open |
| hold buffers | under 7% of cell area | 4.40% lane, 4.92% packer; top not repaired | lane-route-1, packer-route-1 |
| static IR drop | 3% (0.75% a partition, 2.25% top) | lane 1.51% (miss); packer and top not run | `signoff/pending` |
| scan shift at 100 MHz | every chain | 8 top chains, 4 a partition, shifted and captured in zero-delay simulation | `make scan-sim` |
| mutants | 26 of 30, 14 of 20 in control | top 27 and 18, lane 28 and 19, packer 28 and 19 | `signoff run --only mutants` at `5afdb8e` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches over the eleven runs | `signoff run --only coverage` at `2ede0ef` |

Trial synthesis gave far fewer cells than the plan's estimates (22,600 a lane against 55,000),
so `LANES` was set to 5, the value from 2 to 5 that brings the strip nearest 300,000 cells
(`runs/lanes.rst`). The strip still holds about 225,000 placed cells, and the planned sizes in
`doc/plan.rst` were corrected from synthesis. The workload keeps four blocks open, because the
tiler's two triangles a beat keep four lanes busy at one triangle every two cycles, and the lane
figure is the strip figure over the open blocks (`doc/verification.rst`).

## Status

Figures of this section come from the build of commit `20d9962` unless named otherwise.

Closed in this pass: partition views (LEF and a Liberty view a corner, each in its own session)
from the routed partitions with their SPEF; the top's clock tree, repair, routing (0 router
faults), ECO stage and GDS; flat timing in both modes at SS and FF (`runs/flat_1.rst`); the
project's target checks (`make check-targets`: insertion, skew, flat slack and boundary hold,
hold-cell share 2.68% top, 4.62% lane, 4.45% packer, SLVT share 6.7% top, 3.0% lane, 15.3%
packer), each shown failing on bad input by `tests/test_targets.py`; the floorplan check shown
failing on bad input (`make check-floorplan-bad`); the lane's IR drop, 0.53% against 0.75%
after M5 straps over the macros (whole sign-off of the lane at `d46ce10`, which failed only
setup at SS by 3.1 ps on its record inputs, since answered by the ECO's 5 ps setup margin).

Open:
- the whole `signoff run` of every level at one commit, and the top's IR drop with its pads;
  runs were started at `3f28c3e` and did not finish in this session;
- the packer's routed slack is +0.2 ps setup at SS and +0.1 ps hold at FF in the flow, short
  of the 5 ps and 3 ps ECO margins; sign-off may read it negative;
- the trunk: the tree builder put the partition clock pins at 369 to 413 ps (estimate at
  `20d9962`), over the architecture's 300 ps. Clusters of 50 within 60 um estimated 327 to
  349 ps and are set at `3f28c3e`, not yet measured flat. The strip's mean register arrival is
  580 ps at SS and 370 ps at FF (flat), within the 600 and 360 ps (each within 30 ps) that the
  constraints assume, and over the plan's 545 ps;
- the packer's power and IR drop, which the locked macro powers stop (`signoff/pending`);
- CI at this commit has not run from a clean clone; the last clean run is `runs/ci_93a0c42.rst`;
- RTL freeze is not declared: coverage stands at 99.8% of lines and 99.3% of branches
  (`2ede0ef`), and no RTL change was made in this pass (last RTL commit `87655eb`).

Weaknesses found: in the flat run the top SPEF's eight internal nets named like the scan_out
ports are not read, because the written netlist renames them; the timer's `read_spef -path`
finds no instance named with brackets, so the flat run renames the lane copies
(`flow/flat_names.py`); the top tree's latency moved by up to 80 ps between runs with small
placement changes.
`signoff/pending` lists the misses that `signoff` reports.

## Using the repository

| command | does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model and scan-script tests, case currency, `signoff run --only lock,design,bench,mutants` at every level, the flow to GDS for the partitions and through global route for the top, `signoff run --only slack,routing` on the routed partitions, equivalence of the synthesized, placed and routed netlists, early sign-off of every placed level, the floorplan and scan check, the scan simulation and the four-state reset simulation (about 22 minutes from a clean clone) |
| `make synth`, `make place`, `make views`, `make route-pbc` | the flow's stages (`flow/README.rst`) |
| `make cts`, `make gds` | the partitions' clock trees, and their repair, routing and GDS |
| `make gds-pbc`, `make flat-timing`, `make check-targets` | the top to GDS, flat timing of the strip, the project's target checks |
| `make signoff` | every level to GDS, the whole `signoff run` of each level, and the project's checks |
| `python3 tests/gen_cases.py` | regenerates `tests/cases` from the reference model |

The project needs the installed `signoff` command, which is its sign-off, and the tools that
`tools/README.rst` lists with their versions and the steps they run. `build/` holds every
result and is not committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level (`common/`, `lane/`, `packer/`, `top/`) |
| `tb/` | testbench, SRAM models, clock gate model |
| `model/` | reference model and decoder |
| `tests/` | case generator and cases, model tests, scan and reset simulation benches |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout scripts; tool commands and the synthesis script |
| `scripts/` | CI steps, floorplan check, scan simulation |
| `signoff/` | sign-off configurations, locked limits, pending misses |
| `doc/` | specification, interface, plan, design review, integration notes, verification, scan |
| `runs/` | run table, records and pictures |
