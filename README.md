# Balalaika-PBC

Balalaika-PBC is the primitive block compressor of a tile-based GPU's geometry front end. It
takes culled triangles from the tiler as global index triples, two a cycle, deals whole
primitive blocks to five compression lanes, encodes each triangle as an edge-reuse code plus
local vertex slots or new-vertex literals, and writes every block to its own region of the
parameter buffer through the L2 slice. It is one ASAP7 strip at 1.2 GHz (833 ps): a top level
(`pbc`, with the distributor, reset, L2 port and corridor), five copies of the lane partition
(`pbc_lane`) and one packer partition (`pbc_packer`), with 46 SRAM macros.

![The routed strip: distributor region, five lanes and the packer above the corridor (run flat_2)](runs/pbc_route_1.png)

The strip is 701.6 by 139.2 um. From the west it holds the distributor region, five lanes and
the packer, above an 18 um corridor that carries every east-west bus.

The design is **not signed off**. Every level is routed to GDS by `make gds gds-pbc` and has been
through a whole `signoff run` (flow at `3c7e6e9`, RTL at `87655eb`, run record
`runs/signoff_2.rst`). The lane and the packer fail only slack, by 0.09 ps and 3.5 ps at their
input ports, and the top fails only the check of its levels, because the partitions' own runs
do not pass. Flat timing across the hierarchy met setup and hold in both modes at SS and FF (`runs/flat_2.rst`). The trunk of the top's clock tree is over its
limit. Every miss is listed with its figure and cause in `signoff/pending` or
`scripts/targets.pending`.

## RTL freeze

The RTL is frozen at commit `87655eb`. A later change needs a reason from a report, a review or
a failing test. At the freeze the eleven bench runs cover 100% of lines and 99.7% of branches
of the lane, 100% and 100% of the packer, and 99.9% and 99.5% of the top (sign-off coverage check,
`runs/signoff_2.rst`), against the 90% target.

The outline comes from the starting utilization of 63% and the synthesized netlists with every
flip-flop counted as its scan flip-flop. A partition's width holds its cells at 63% of its rows,
plus its macros and their 2 um halos, over a height of 121.24 um. The distributor region holds
the top's cells outside the corridor in the same way. The strip height is the partition height
plus the 18 um corridor, and the sites stand side by side with gaps of 2.16 um.

| site | cells after scan swap (um2) | macros (um2) | halos (um2) | width (um) |
|---|---|---|---|---|
| distributor region | 12,008.7 | none | none | 139.480 |
| lane, each of five | 3,948.0 | 2,210.4 | 1,272.2 | 84.240 |
| packer | 7,603.1 | 1,765.6 | 992.5 | 127.008 |
| strip, with the corridor | 40,693.3 | 12,817.6 | | 701.568 by 139.240 |

The strip's cells are 12,008.7 + 5 x 3,948.0 + 7,603.1 + 1,341.5 um2 in the corridor, and its
macros 5 x 2,210.4 + 1,765.6 um2, from the floorplan logs of the build of `3c7e6e9`.

## Targets and results

Routed figures come from the build of flow commit `3c7e6e9` (RTL at `87655eb`): the whole
sign-off runs of every level (`runs/signoff_2.rst`) and the flat timing of the strip
(`runs/flat_2.rst`). Placement figures come from the clean-clone CI run of commit `aa47ab7`
(`runs/ci_aa47ab7.rst`, rows lane-4, packer-6 and top-4 of `runs/runs.csv`), with ideal clocks
at SS. Bench figures are from the `workload` run.

| target | specification | result | run |
|---|---|---|---|
| setup at SS after placement | WNS no worse than -42 ps before the tree | +26.1 ps lane, +12.2 ps packer, +18.4 ps top | lane-4, packer-6, top-4 |
| setup and hold, routed, sign-off, both modes, SS and FF | no negative slack | lane -0.09 ps setup (one input port), +2.5 ps hold; packer -3.5 ps setup, -0.2 ps hold (code inputs); top +13.9 ps setup, +9.8 ps hold | `runs/signoff_2.rst` |
| router faults, DRC, LVS | clean | 0 router faults at every level; DRC and LVS pass in the lane and the packer; top 0 router faults, DRC and LVS pass (DRC on 199 of its 994 windows, as the command samples them) | same |
| top global route | no overflow | 289 tracks over capacity on 288 gcell edges, all in the corridor by the L2 pins (x 655 to 661 um); the router then routed with 0 faults | build of `3c7e6e9` |
| starting utilization | 63% | 62.8% of the rows in every site | floorplan logs |
| channels between partitions | at most 12 um | 2.16 um | floorplan logs |
| SLVT share | at most 32% of cells | 3.5% lane, 15.5% packer, 6.0% top | `make check-targets` |
| hold buffers | under 7% of cell area | 5.30% lane, 4.58% packer, 2.96% top | same |
| partition insertion | 245 ps published at SS, held within 15 ps, spread at most 40 ps | 245.5 to 246.7 ps lane (spread 36.5 ps), 252.4 ps packer (27.7 ps), in the strip | `runs/flat_2.rst` |
| trunk, `clk` to a partition pin | at most 300 ps | 337.6 to 349.7 ps at SS (miss) | same |
| insertion, `clk` to any sink, flat | at most 650 ps | 632.4 ps at SS | same |
| skew, flat | at most 120 ps | 61.8 ps at SS, 64.0 ps at FF | same |
| setup and hold, flat, both modes | no violation | +0.3 ps setup at SS, +2.6 ps hold at FF; every one of the 22 boundary hops met | same |
| static IR drop | 3% (0.75% a partition, 2.25% top) | lane 0.53%; packer not measured (locked limits); top 1.33% with the pads of the plan as sources | `runs/signoff_2.rst` |
| strip throughput | 2,000 triangles per 1000 cycles | 2,000.0 | bench `workload` |
| lane throughput with input | 500 triangles per 1000 cycles | 500.5 | bench `workload` |
| size | about 300,000 placed cells | 269,498 placed (5 x 28,904 + 48,378 + 76,600), routed and with hold cells | `runs/signoff_2.rst` |
| scan shift at 100 MHz | every chain | 8 top chains and 4 a partition shifted and captured in zero-delay simulation of the routed netlists | `make scan-sim` |
| mutants | 26 of 30, 14 of 20 in control | lane and packer 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | `runs/signoff_2.rst` |
| coverage | 90% of lines and branches | lane 100% and 99.7%, packer 100% and 100%, top 99.9% and 99.5% | same |

Trial synthesis gave far fewer cells than the plan's estimates (22,600 a lane against 55,000),
so `LANES` was set to 5, the value from 2 to 5 that brings the strip nearest 300,000 cells
(`runs/lanes.rst`). The workload keeps four blocks open, because the tiler's two triangles a
beat keep four lanes busy at one triangle every two cycles, and the lane figure is the strip
figure over the open blocks (`doc/verification.rst`).

## Status

Closed, with figures from the build of `3c7e6e9`:
- every level routed, streamed to GDS and run through a whole `signoff run` in both modes; the
  top's GDS holds the partitions' own layouts, and the merge now fails if a cell is left
  outside the top (the earlier merge had left the partitions out, which LVS found);
- the partition views, one Liberty view a corner in a session of its own, from the routed
  partitions and their SPEF, with no driving cell on the clock;
- the partitions' trees hold the published 245 ps in the strip, with buffers ahead of the root;
- flat timing at SS and FF in both modes, with hold on every boundary hop, insertion and skew;
- the project's target checks (`make check-targets`), each shown failing on bad, missing or
  unread input in `tests/test_targets.py`; known misses stand in `scripts/targets.pending`, and a
  row that matches no miss fails, as it did for the flat setup row once the top's ECO was mended;
- equivalence of the routed netlists of every level with their RTL, which found the top's scan
  reorder moving logic loads onto the new last flop of two chains, since mended;
- the scan simulation on the routed netlists and the four-state reset simulation;
- RTL freeze at `87655eb`, with the outline above;
- CI from clean clones of `7d835d7` and `89c00b6`: 32 steps passed in 63 minutes, and the top
  summary and flat report equal this build's (`runs/ci_7d835d7.rst`).

Open:
- slack at sign-off in the partitions: the lane misses by 0.09 ps at one input port and the
  packer by 3.5 ps setup and 0.2 ps hold at its code inputs (`signoff/pending`). The registers
  at the input ports are clocked early at SS and late at FF against the mean arrival from which
  the port budgets count, which leaves their paths a window of 7 to 20 ps between setup and hold,
  and sign-off reads setup 3 to 5 ps below the flow;
- the trunk, 337.6 to 349.7 ps against 300 ps: the top's own registers set the arrival that the
  tree builder matches, and a trunk of the plan's own along the corridor is still to be built.
  The top's tree moved by up to 40 ps between builds with small changes of placement;
- the top's global route ends with 289 tracks of overflow by the L2 pins;
- the packer's power and IR drop, which the locked limits stop (`signoff/pending`);
- the top's levels check, which needs the partitions' own runs to pass on the same GDS
  (`signoff/pending`);
- the partitions' runs judged GDS files with a date in the header, which the top's build wrote
  again; the merge writes no date since `bfebc6d`, so the next runs of the partitions and the top can
  match.

Weaknesses found: flat hold at FF (2.6 ps) leaves no room for the few ps by which a block reads
worse in the strip than alone; the guard in the GDS merge against cells outside the top has not
been shown failing on a bad input of its own; the timer's `read_spef -path` finds no instance
named with brackets, so the flat run renames the lane copies (`flow/flat_names.py`). Mutants
that survive at the top (three of 30, two of 20 in control) are listed with their lines in the
top's sign-off log; the packer reads arrays of five entries with 3-bit lane indices, which never
pass 4; the packer's tracker reserve of 6 may leave trackers 13 to 15 unused.

## Using the repository

| command | does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model, scan-script and target-check tests, case currency, `signoff run --only lock,design,bench,mutants` at every level, every level to GDS, equivalence of the synthesized, placed and routed netlists, early sign-off of every placed level, `signoff run --only slack,routing` on every routed level, flat timing and the target checks, the floorplan check and its bad inputs, the scan simulation on the routed netlists and the four-state reset simulation (63 minutes from a clean clone, `runs/ci_7d835d7.rst`) |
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
| `scripts/` | CI steps, floorplan check, scan simulation, target checks and their pending misses |
| `signoff/` | sign-off configurations, locked limits, pending misses |
| `doc/` | specification, interface, plan, design review, integration notes, verification, scan |
| `runs/` | run table, records and pictures |
