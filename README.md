# Balalaika-PBC

Balalaika-PBC is the primitive block compressor of a tile-based GPU's geometry front end. It
takes culled triangles from the tiler as global index triples, two a cycle, deals whole
primitive blocks to five compression lanes, encodes each triangle as an edge-reuse code plus
local vertex slots or new-vertex literals, and writes every block to its own region of the
parameter buffer through the L2 slice. It is one ASAP7 strip at 1.2 GHz (833 ps): a top level
(`pbc`, with the distributor, reset, L2 port and corridor), five copies of the lane partition
(`pbc_lane`) and one packer partition (`pbc_packer`), with 46 SRAM macros.

![The routed strip: distributor region, five lanes and the packer above the corridor (build of d21cf98)](runs/signoff_4_pbc.png)

The strip is 701.6 by 139.2 um. From the west it holds the distributor region, five lanes and
the packer, above an 18 um corridor that carries every east-west bus.

**Release 1.1 is commit `e1940cb`** (run records `runs/signoff_6.rst` and `runs/eco_1.rst`). It
is release 1.0 with one late fix, made as an ECO on release 1.0's routed top: the port registers
of `tiler_ready`, `l2_ready` and `l2_valid` and the reset leaves take a registered copy of the
reset synchronizer's output (`open_q`), so that an asynchronous fall of `rst_n` can no longer
leave them metastable. From a clean checkout of `e1940cb`, `make signoff` ran once, end to end,
in 53 minutes and exited with status 0: it built every level from its RTL to GDS, release 1.0's
top included, applied the ECO, gave `SIGNOFF PASS` at `pbc_lane`, `pbc_packer` and `pbc_eco`
(the top's ECO configuration), and every project check passed on the ECO's layout. `make
signoff-release` on the same build then gave `SIGNOFF PASS` at all three with the release bars.
Later commits change only CI, a picture target and documents. Targets of the plan that
sign-off does not judge and that are missed stay listed with their figure and cause in
`scripts/targets.pending` and under Open: three of the six trunk branches are over 300 ps by up
to 8.4 ps, two builds with a small placement change differ by up to 18.4 ps at a partition pin,
the top's global route exceeds the router's derated capacity, and the packer's port registers
sit 11.6 ps from the mean arrival against an aim of 10 ps.

Release 1.0 is commit `d21cf98` (run record `runs/signoff_4.rst`). Its RTL, bench and scripts
are unchanged in this checkout, and make still builds its databases: `make gds-pbc` writes
release 1.0's top to `build/pbc/final/`, `signoff run signoff/pbc.toml` signs it off against the
release 1.0 views in `handoff/1.0/`, and the project's checks read it unless `ECO=1` is given.
In the clean build of `e1940cb`, `make handoff` wrote release 1.0's abstract and timing models
byte for byte equal to those released, and `signoff run signoff/pbc.toml --release` gave
`SIGNOFF PASS` against release 1.0's record (`runs/signoff_6.rst`). A checkout of `d21cf98`
rebuilds release 1.0 as it was released.

## Release 1.1

The ECO (`flow/eco_reset.tcl`, run record `runs/eco_1.rst`) reads release 1.0's routed top and:

- adds `u_reset.open_q`, a scan flip-flop without a clear, with an inverter on its input, on the
  synchronizer's clock net, and links it into top chain 6;
- gives the flop's output to the three port registers, the seven reset leaves and `release_q`
  in place of the synchronizer's, copying five gates that the stretch counter shares;
- places the seven cells in fill sites within 2.3 um of the synchronizer, so that no cell of the
  released layout moves, and routes 28 changed nets again.

The sign-off's frozen check measured 7 cells added, none removed, resized or moved, and 30 nets routed again against release 1.0's layout, with ports, pins,
pin order, outline, placement, M8 and M9 unchanged and the clock tree changed only by the new
sink. Slack, flat timing, skew and insertion are those of release 1.0 to the tenth of a
picosecond. The RTL and bench changes are patches in `eco/`, applied to a copy of the frozen
sources in `build/pbc_eco/src`. The ports now fall at the second rising edge after `rst_n`
falls (the third when the fall is within `open_q`'s setup time), one edge before the logic
behind them enters reset, and `rst_n` held low at three rising edges or more loses no beat
(`doc/spec.rst`, Reset). A review of the change found two faults in the first fix, both mended
before layout (design review rows E1 to E6). The hand-off views in `handoff/` are those of
release 1.1; the abstract is unchanged, and the timing model differs from release 1.0's by
0.8 um2 of area and at most 0.72 ps, on the arcs of `rst_n`.

## RTL freeze

The RTL is frozen at commit `87655eb` and has not changed since. Release 1.1's change to the
top is the patch `eco/reset_port_stage.patch`, which make applies to a copy, and its bench change
the two other patches there. In the release 1.1 build the bench runs cover 99.9% of lines and 99.5% of branches of the top (1,939 of 1,940 and 741 of 745), and mutants
catch 28 of 30 and 19 of 20 in control, against the
90% target.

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
macros 5 x 2,210.4 + 1,765.6 um2, from the floorplan logs of the build of `3c7e6e9`. The die is
97,686 um2, under the goal of 97,700 um2 at the frozen outline.

## Targets and results

Routed figures come from `make signoff` on a clean checkout of the commit `e1940cb`
(RTL at `87655eb` with the patches of `eco/`): the whole sign-off run of the partitions and of
the ECO's top, the flat timing and the flat reports of the ECO's top (`runs/signoff_6.rst`), and
the comparison with a build of other placement density (`runs/pbc_trunk_2.rst`). Placement figures come from the clean-clone CI run of commit `aa47ab7`
(`runs/ci_aa47ab7.rst`, rows lane-4, packer-6 and top-4 of `runs/runs.csv`), with ideal clocks
at SS. Bench figures are from the `workload` run.

| target | specification | result | run |
|---|---|---|---|
| setup at SS after placement | WNS no worse than -42 ps before the tree | +26.1 ps lane, +12.2 ps packer, +18.4 ps top | lane-4, packer-6, top-4 |
| setup and hold, routed, sign-off, both modes, SS and FF | no negative slack | lane +1.43 ps setup, +3.21 ps hold; packer +5.79 ps, +0.49 ps; top +27.3 ps, +8.5 ps | `runs/signoff_6.rst` |
| router faults, DRC, LVS | clean | 0 router faults, DRC and LVS clean at every level (the top's DRC on 199 of its 994 windows, as the command samples them) | same |
| top global route | no overflow | no gcell edge short of tracks; after the tree and repair 1,242 tracks on 1,174 edges over the router's derated capacity, after the hold repair 2,866 on 2,725, most in the distributor region, all on edges with free tracks (miss) | same |
| starting utilization | 63% | 62.8% of the rows in every site | floorplan logs |
| channels between partitions | at most 12 um | 2.16 um | floorplan logs |
| SLVT share | at most 32% of cells | 3.2% lane, 19.9% packer, 5.6% top | `make check-targets` |
| hold buffers | under 7% of cell area | 5.27% lane, 6.24% packer, 2.58% top | same |
| partition insertion | 245 ps published at SS, held within 15 ps, spread at most 40 ps | 246.0 to 251.8 ps lane (spread 26.1 ps), 246.9 ps packer (33.1 ps), in the strip | `runs/signoff_6.rst` |
| port registers against the mean arrival | aim of 10 ps at SS and FF | lane 4.2 and 3.8 ps; packer 11.6 and 7.1 ps (miss of 1.6 ps at SS) | `runs/partitions_3.rst` |
| trunk, `clk` to a partition pin | at most 300 ps at SS | 286.0 to 308.4 ps; three of six branches over by 2.9 to 8.4 ps (miss) | `runs/signoff_6.rst` |
| trunk, two builds with a small placement change | within 5 ps at every pin | up to 18.4 ps apart at SS and 17.0 ps at FF between placement densities of 0.85 and 0.86 (miss) | `runs/pbc_trunk_2.rst` |
| insertion, `clk` to any sink, flat | at most 650 ps, with 20 ps to spare | 580.4 ps at SS | `runs/signoff_6.rst` |
| skew, flat | at most 120 ps | 53.7 ps at SS, 47.2 ps at FF | same |
| setup and hold, flat, both modes | no violation | +14.1 ps setup at SS, +7.2 ps hold at FF; worst hold by hop class at FF: distributor to lane 74.5, lane to packer 28.5, packer to L2 port 25.2, credits 38.8 ps | same |
| static IR drop | 3% (0.75% a partition, 2.25% top) | lane 0.53%, packer 0.49%, top 1.80% on VDD and 1.55% on VSS with the plan's pads as sources (release 1.0's grid, which the ECO leaves unchanged; the same figures as release 1.0's) | `runs/signoff_6.rst` |
| strip throughput | 2,000 triangles per 1000 cycles | 2,000.0 | bench `workload` |
| lane throughput with input | 500 triangles per 1000 cycles | 500.5 | bench `workload` |
| size | about 300,000 placed cells | 272,913 placed (5 x 29,060 + 51,117 + 76,496), routed and with hold cells | `runs/signoff_6.rst` |
| scan shift at 100 MHz | every chain | 8 top chains and 4 a partition shifted and captured in zero-delay simulation of the routed netlists | `make scan-sim` |
| mutants | 26 of 30, 14 of 20 in control | lane and packer 28 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | `runs/signoff_6.rst` |
| coverage | 90% of lines and branches | lane 100% and 99.7%, packer 100% and 100%, top 99.9% and 99.5% | same |
| lane indices in the packer | below `LANES` | every committed case with the checker bound, at 3 places | `make index-sim` |
| hand-off views | abstract and timing model as built | LEF and Liberty committed in `handoff/`; the model within 0.88 ps of the flat port figures, the abstract equal to the routed top | `make handoff` |
| ECO, release 1.1 | the ECO's own goals | 7 cells added (at most 8), 0 removed, resized or moved, 30 nets routed again (at most 40); ports, pins, outline, placement, M8 and M9 unchanged | `runs/eco_1.rst` |
| reset stage | no register fed by the synchronizer drives a port or a partition reset directly | release 1.0 fails on 9 flops; release 1.1 passes, synthesized and routed | `make check-reset-stage` |
| CI time | 30 minutes | 2,757 s (46 minutes) in the CI of the landing of `e1940cb`, whose machine matches a model of 8 cores; with the new schedule 1,229 s on this machine's 15 cores and 2,094 s on 8 of them, where the steps' CPU time alone needs 1,682 s (miss) | `runs/ci_c891a56.rst` |

Trial synthesis gave far fewer cells than the plan's estimates (22,600 a lane against 55,000),
so `LANES` was set to 5, the value from 2 to 5 that brings the strip nearest 300,000 cells
(`runs/lanes.rst`). The workload keeps four blocks open, because the tiler's two triangles a
beat keep four lanes busy at one triangle every two cycles, and the lane figure is the strip
figure over the open blocks (`doc/verification.rst`).

## Status

Closed in release 1.1 (`e1940cb`, run records `runs/signoff_6.rst` and `runs/eco_1.rst`):
- the reset port stage, as an ECO on release 1.0's routed top: the three port registers and the
  reset leaves no longer sample the asynchronously falling synchronizer output; the integration
  rule that asked the chip to drive `rst_n` from a register on `clk` is withdrawn;
- its review: falls of `rst_n` at several points of a cycle, short and back-to-back resets, scan
  and the clock tree were worked through the fix, and the two faults found in the first fix
  (a leaf falling ahead of the ports through `release_q`, and an unknown settling time) were
  mended or measured before layout (design review rows E1 to E6);
- the project's own reset stage check, which lists every flip-flop fed by the synchronizer and
  fails release 1.0 on its three port registers and six partition leaves, and passes release
  1.1's synthesized and routed netlists;
- the `reset_edge` run, with `rst_n` falling at seven points of a cycle in mid-traffic, on the
  patched RTL and the ECO's routed netlist; the existing runs of each reset alone, in
  mid-traffic and with an access in the first cycle after the reset, pass on the patched
  design;
- `make signoff` from a clean checkout of `e1940cb`, once, end to end: it built release 1.0's
  databases, applied the ECO, gave `SIGNOFF PASS` at `pbc_lane`, `pbc_packer` and `pbc_eco`, and
  every project check passed on the ECO's layout; `make signoff-release` gave `SIGNOFF PASS` at
  all three on the same build. The top's drop (1.80% and 1.55%) and power (471.4 mW) equal
  release 1.0's. The two earlier clean builds stopped on faults of the Makefile, mended since
  (`runs/signoff_5.rst`);
- the GDS merge's guard against cells outside the top was seen failing on a block abstract
  whose FOREIGN names a kit cell (`make check-gds-merge-bad`);
- the design review's rows C1 to C9 and R11 now say what release 1.0's run shows.

Closed in release 1.0 (`d21cf98`, `runs/signoff_4.rst`): `make signoff` from a clean checkout
with `SIGNOFF PASS` at every level, the top's IR drop (1.80% and 1.55% against 2.25%) with the
M8 and M9 straps, the scan check on gates held open, the hand-off views, and the closure before
it (`runs/partitions_3.rst`, `runs/pbc_route_3.rst`, `runs/flat_3.rst`).

Open (misses of the plan's targets that sign-off does not judge, each in
`scripts/targets.pending` or listed here with its figure and cause):
- the trunk: 286.0 to 308.4 ps against 300 ps, three of six branches over by up to 8.4 ps. The
  tree builder holds each partition pin at the arrival of the top's own registers less the
  partition's 245 ps. The plan's own trunk along the corridor was built and routed
  (`runs/pbc_trunk_1.rst`) and came to 337.9 to 343.1 ps with the top's registers late, so the
  builder's tree stays;
- the trunk's stability: between placement densities of 0.85 and 0.86 the partition pins moved by
  up to 18.4 ps at SS and 17.0 ps at FF against 5 ps, because the builder builds the whole tree
  afresh from each placement (`runs/pbc_trunk_2.rst`);
- the top's global route exceeds the router's derated capacity (1,242 tracks after the tree,
  2,866 after the hold repair, all on edges with free tracks, most in the distributor region);
  no edge is short of tracks and detailed routing ends with no fault;
- the packer's code data registers behind inferred gates sit 11.6 ps from the mean arrival at SS,
  1.6 ps over the aim of 10 ps;
- CI time: the CI of the landing of `e1940cb` passed all 51 steps in 2,757 s (46 minutes)
  against the aim of 30. A clean-clone run here with each step's CPU time and peak memory
  (`runs/ci_c891a56.rst`) found the steps using 58% of the cores they reserved, and the ECO's
  function check starting at 867 s behind steps that waited for four free cores. A model of the
  schedule with that run's times gives 2,703 s on 8 cores, within 2% of the CI's figure, so the
  CI's machine is taken to have 8 cores at about this machine's speed; this is not confirmed,
  since the CI's output is kept only for a failed run. The schedule now reserves the cores and
  memory each step used, ranks the steps by the chain behind them and keeps room for the longest
  chain (`6749e36`, `17bb81d`): 1,229 s on this machine's 15 cores (from 1,594) and 2,094 s
  (34.9 minutes) on 8 of them. No step was dropped. On 8 cores the steps' 13,456 s of CPU need
  1,682 s however they are packed, so the aim stays missed there unless the sign-off runs that
  CI makes take less time. The earlier attempts were the side-by-side schedule (`c85eab6`,
  2,353 s), the floorplan checks ahead of the top's early sign-off (`02a9f69`) and the GDS merges
  off the longest chain (`030d066`). The CI of this landing will give the figure on the CI's
  machine.

Weaknesses found: zero-delay simulation cannot show the third edge of a fall inside `open_q`'s
setup window, nor metastability, and no mean time between failures is given (the paths from
`open_q` leave at least 131.6 ps at SS, `runs/eco_1.rst`); a reset shorter than three edges may
lose one beat or credit taken before the readies fall, as the specification states; the GDS
merge does not check that each cell a partition's GDS references is defined, and the kit's SRAM
and register file cells stand as empty cells in the merged GDS (`flow/README.rst`); the timer's
`read_spef -path` finds no instance named with brackets, so the flat runs rename the lane copies
(`flow/flat_names.py`); the ECO's routed netlist is proved against the patched synthesis rather
than the patched RTL's own reference, on which the checker gave no answer.

## Using the repository

| command | does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model, scan-script and target-check tests, case currency, `signoff run --only lock,design,bench,mutants` at every level, every level to GDS, equivalence of the synthesized, placed and routed netlists, early sign-off of every placed level, `signoff run --only slack,routing` on every routed level, flat timing and the target checks, the floorplan check and its bad inputs, the scan simulation on the routed netlists, the four-state reset simulation and the lane index simulation, and release 1.1's ECO stage, GDS, equivalence, function and reset checks, side by side under a budget of 14 cores, each step reserving the cores and memory it used in `runs/ci_c891a56.rst` and ranked by the chain behind it (1,229 s on this machine's 15 cores at `6749e36`; 2,757 s in the CI of `e1940cb` with the schedule before) |
| `make synth`, `make place`, `make views`, `make route-pbc` | the flow's stages (`flow/README.rst`) |
| `make cts`, `make gds`, `make port-offsets-<partition>` | the partitions' clock trees, and their repair, routing and GDS; each port's registers against the mean arrival |
| `make gds-pbc`, `make flat-timing`, `make check-targets`, `make flat-reports` | the top to GDS, flat timing of the strip, the project's target checks, the flat clock and hold reports |
| `make handoff` | the strip's hand-off views (GDS, abstract, timing model at SS and FF, flat netlist, SPEF, SDC by mode) and their checks |
| `make index-sim` | the committed cases on the top's RTL with the lane index checker |
| `make activity`, `make power-estimate` | macro port activity on the workload and three other cases, and release 2.0's macro clock power estimated from it (`runs/power_estimate.rst`) |
| `make gate-sim`, `make gate-sim-bad`, `make gate-mutants` | the committed cases with a check on every macro clock gate, its failure on gates held open and shut, and its mutants |
| `make signoff` | every level to GDS with release 1.0's top, the ECO, the whole `signoff run` of the partitions side by side while the ECO's hand-off views are built, then of `pbc_eco`, and the project's checks on the ECO's layout |
| `make signoff-release` | `signoff run --release` on the partitions and `pbc_eco`, after `make signoff`, against the record it wrote |
| `make eco-pbc`, `make gds-pbc-eco`, `make equiv-final-pbc-eco`, `make image-final-pbc-eco` | release 1.1's ECO on release 1.0's routed top, its GDS, its routed netlist against the patched synthesis, and a picture of it |
| `make check-reset-stage`, `make check-reset-stage-1.0` | the reset stage check on the ECO's netlists, and its failure on release 1.0's |
| `make reset-edge-rtl`, `make reset-edge-netlist` | every case on the patched RTL, and `reset_edge` on the ECO's routed netlist |
| `make <check> ECO=1` | any of the project's checks above on release 1.1's top, into `build/pbc_eco/` |
| `make ir-estimate-pbc` | an estimate of the top's static drop on its floorplan, with the partitions at their sign-off power, to judge a grid before layout |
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
| `scripts/` | CI steps, floorplan check, scan simulation, target checks and their pending misses, hand-off checks |
| `handoff/` | the strip's committed abstract and timing model of release 1.1, generated by `make handoff ECO=1`, and those of release 1.0 in `handoff/1.0/` |
| `eco/` | release 1.1's patches to the RTL, bench and cases, and the design JSON of the patched copy |
| `signoff/` | sign-off configurations (`pbc_eco.toml` for release 1.1's top), locked limits, pending misses |
| `doc/` | specification, interface, plan, design review, integration notes, verification, scan |
| `runs/` | run table, records and pictures |
