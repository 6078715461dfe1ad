Balalaika-PBC integration notes
===============================

Balalaika-PBC is one hard block of the geometry front end, placed between the tiler to the north
and the L2 slice to the south. It takes the tiler's triangle stream, compresses each primitive
block and writes it to the parameter buffer through the L2 slice. The GPU carries two strips, one
for each geometry front end, and each is integrated as described here. Port lists, protocols and
reset behaviour are given in the Balalaika-PBC interface, and the formats in the Balalaika-PBC
specification.

Figures marked with a run come from the release run of release 2.0, ``signoff_7``: ``make
signoff`` from a clean checkout of commit ``2a79c3b``, which holds the sign-off of every level, the
flat timing and the flat reports of one build (run ``flat_4``). Releases 1.0 (``d21cf98``) and 1.1
(``e1940cb``) published the figures of runs ``signoff_4`` and ``signoff_6``, which differ.


Outline and pins
----------------

The outline is frozen at 701.568 by 139.240 um (97,686 um\ :sup:`2`). From the west it holds the
distributor region (x 1.08 to 140.56 um), five lanes of 84.240 um and the packer (x 574.56 to
701.568 um), all above an 18 um corridor along the south edge.

=============================  =====  =====  ==================================================
ports                          pins   layer  placement
=============================  =====  =====  ==================================================
``clk``                        1      M6     west edge, at corridor height
``scan_in``, ``rst_n``,        18     M4     west edge, at a pitch of 0.384 um around corridor
``scan_en``, ``scan_out``                    height, in that order from the south
``tiler_*``                    258    M5     north edge over the distributor region, at a
                                             pitch of 0.192 um, ``tiler_valid`` first, then
                                             ``tiler_data[0]`` to ``[255]`` and ``tiler_ready``
                                             from the west
``l2_*``                       293    M5     south edge inside the eastern quarter (east of
                                             x 526.18 um), over the east of the packer at a
                                             pitch of 0.24 um, in the bit order of the
                                             packer's write pins
=============================  =====  =====  ==================================================

In run ``signoff_4`` the ``clk`` pin stands at y 8.98 um, the other west pins at y 5.72 to
12.25 um and the tiler pins at x 46.14 to 95.48 um.

The L2 pins and the packer's write pins are spread at five M5 tracks (0.24 um) over the east of
the packer. Their order is, from the west, ``l2_ready``, ``l2_credit``, ``l2_valid``,
``l2_addr[0]`` to ``[33]`` and ``l2_data[0]`` to ``[255]``. In run ``signoff_4`` they span x
624.16 to 694.19 um. Only ``l2_ready`` stands closer to its neighbour, 0.192 um west of
``l2_credit``. The positions of a build are read from its abstract.

The 50 ``tiler_data`` bits that the specification leaves unused (125:101 of each slot) have no
load inside the strip.


Supply and IR drop
------------------

The bump map is not given. The strip assumes a 16 um pad for each rail on a 50 um pitch over the
whole outline, with the rails staggered by 25 um in both directions. Under each pad column the
top runs a bundle of five M9 straps of the pad's rail, 5 um apart; the pad stands over three of
them and feeds each at three points 6 um apart. These positions are the sources of the top's IR
analysis (``scripts/power_sources.py`` writes them into the top's sign-off configuration).

======  =====  ===========================================  =============
rail    pads   pad centres (um)                             source points
======  =====  ===========================================  =============
VDD     28     x 38.08 + 50 i (i = 0 to 13), y 50 and 100   252
VSS     42     x 13.08 + 50 i (i = 0 to 13), y 25, 75, 125  378
======  =====  ===========================================  =============

The static IR drop budget is 3% of the supply on each rail, and the levels of the strip share it
out as the implementation plan states under Power and IR drop. Their shares add up to the whole
budget, so the chip's share is zero. The analysis holds every pad at the nominal supply, and a
drop in the package, bumps or chip grid ahead of the pads is not covered by the budget. A bump
map with fewer or other pads needs the top's IR analysis to be run again with the real positions.

==========  =======  ==================================
level       share    static drop (``signoff_7``)
==========  =======  ==================================
top         2.25%    1.15% VDD, 0.98% VSS
lane        0.75%    0.56%
packer      0.75%    0.43%
chip        0
==========  =======  ==================================


Layers
------

The top routes signals on M2 to M7 and the clock on M4 to M7. The partitions route on M2 to M6
and carry their own grid up to supply pins on M6, which the top joins through M7. The top's grid
has rails on M1 and M2, straps on M5 to M7, and the strip's supply straps on M8 and M9.

=====  ==========  ============================================================================
layer  direction   use over the outline
=====  ==========  ============================================================================
M1     vertical    cells and rails
M2     horizontal  rails and signals
M3     vertical    signals
M4     horizontal  signals, with the east-west buses in the corridor, and the west pins
M5     vertical    signals, straps at a pitch of 5.4 um, the tiler and L2 pins
M6     horizontal  signals, straps at a pitch of 10.8 um at the top and 5.4 um in the
                   partitions, the partitions' supply pins and ``clk``
M7     vertical    top signals across the partitions, straps 0.544 um wide at 10.8 um
M8     horizontal  supply straps only, 1.6 um wide, VDD and VSS alternating every 2.7 um
M9     vertical    supply straps only, 1.6 um wide, in bundles of five straps of one rail 5 um
                   apart, the rails' bundles alternating every 25 um under the pad columns
=====  ==========  ============================================================================

M1 to M7 are blocked to the chip's routing over the whole outline. M8 and M9 carry only the strip's
straps. A chip wire over the strip on M8 or M9 is not in the strip's extraction, timing or IR
analysis.


Clock
-----

``clk`` is the only clock, at 1.2 GHz (833 ps) in functional mode and 100 MHz in scan shift, on
the same pin. It is the command clock of the LPDDR5X-9600 channels behind the parameter buffer, so
the L2 port needs no clock crossing. The clock enters on M6 at the west edge. The top's tree
drives the partitions' clock pins and the top's own registers, and each partition carries its own
tree from its ``clk`` pin. Every figure assumes a ``BUFx2_ASAP7_75t_L`` cell driving the pin, as
the constraints assume for every input.

The strip's port budgets count from the mean clock arrival at its own registers, not from the
``clk`` pin. The tiler's and the L2 slice's interface registers must therefore be clocked at the
strip's published arrival within 30 ps. Any further difference comes off the setup or the hold
margin of that interface.

=============================================  ===============  ===============  ==========
figure (run ``signoff_11``)                    SS               FF               limit
=============================================  ===============  ===============  ==========
mean arrival over every sink                   550.6 ps         362.8 ps
published mean arrival                         555 ps           350 ps           within 15
                                                                                 ps
mean arrival of the top's own registers        557.3 ps         374.8 ps
earliest sink                                  517.5 ps         333.7 ps
latest sink                                    580.0 ps         391.9 ps         650 ps
skew over the 72,421 sinks                     62.5 ps          58.1 ps          120 ps
=============================================  ===============  ===============  ==========

Sinks are every flip-flop and macro clock pin of the routed strip, and arrivals are taken without
derates. The published arrival at SS was set from the routed spine (run ``pbc_spine_1``); the FF
figure is provisional. The top's tree is built again with every layout and moves between builds
with small changes of placement (up to 18.4 ps at a partition pin between placement densities of
0.85 and 0.86, run ``pbc_trunk_2``), so each layout measures its figures again against the
published ones.


Insertion budgets
-----------------

Each partition publishes its insertion from its ``clk`` pin to its sinks, and the top's tree is
built to it: the tree builder takes each partition pin as a sink with the insertion of its
timing view. The insertion is held to its published figure within 15 ps at SS, and the spread of
each partition's sinks to at most 40 ps at every corner (``check_targets.py clock``). The trunk to
each pin is published as the strip's mean arrival less the partition's figure, within 15 ps. The
FF insertion is measured only.

==========================  ==============  ===============================  ================
figure (``signoff_11``)     target          ``pbc_lane``                     ``pbc_packer``
==========================  ==============  ===============================  ================
published insertion at SS                   230 ps                           245 ps
mean insertion at SS        within 15 ps    230.0 to 230.3 ps                254.2 ps
spread at SS                at most 40 ps   33.3 ps                          34.4 ps
mean insertion at FF                        137.4 to 137.6 ps                152.7 ps
spread at FF                at most 40 ps   23.3 ps                          24.7 ps
trunk, ``clk`` to the       published       325 ps within 15: 308.0 to       310 ps within 15:
partition's pin at SS       arrival less    334.4 ps                         281.7 ps
                            the figure
trunk at FF                                 210.2 to 231.0 ps                194.9 ps
==========================  ==============  ===============================  ================

The lane figures cover the five copies, and count the 14 macro clock pins of each lane and the
11 of the packer with the registers. The lane's tree has leaves of up to 40 sinks within 60 um
and one ``BUFx4_ASAP7_75t_L`` ahead of its root. Its figure was 245 ps until the larger leaves
brought it to 230 ps; a longer root delay cost the lane's input ports their setup or hold margin
in trial layouts (run ``signoff_11``), so the figure was measured again and published at 230 ps.
The packer's tree has no buffer ahead of its root, and the gates of its staging macros hang
behind one or two ``BUFx2_ASAP7_75t_L`` where the register tree has no late enough net. The
trunks to lane 1 (308.0 ps) and to the packer (281.7 ps) miss their figures, since the builder
holds each pin at its registers' arrival less the partition's insertion only roughly, and stand
in the project's list of open misses with the taps. The partitions' timing views are written
with no driving cell on ``clk``, so their clock latency is that of the tree alone.


Reset
-----

``rst_n`` is active low and may fall at any time, asynchronously to ``clk``. It must be held low
at three rising edges of ``clk`` or more, with the clock running, so that both readies are low
before it rises. A shorter pulse still resets the strip, as described below. It clears the two-stage synchronizer in
the corridor, whose two flip-flops are the only ones with an asynchronous clear and stay off the
scan chains. The release is timed as a path of 833 ps from the pin, with no hold or removal check.

After the synchronizer releases, a counter holds every level in reset for 32 cycles and then
releases all of them at the same edge. ``tiler_ready`` and ``l2_ready`` rise at the 34th rising
edge after the first one at which the synchronizer samples ``rst_n`` high, so no earlier than 34
cycles after ``rst_n`` rises. A fall of ``rst_n`` during the stretch starts it again. A reset
loses every open block and every outstanding L2 credit, and the tiler must start its blocks
again.

The synchronizer's output is registered once more by a scan flip-flop without a clear
(``open_q``), and the port registers and the reset tree take that copy. ``tiler_ready``,
``l2_ready`` and ``l2_valid`` fall together at the second rising edge after ``rst_n`` falls, or at
the third when the fall lands within the setup time of ``open_q``, one edge before the logic
behind them enters reset. ``l2_valid`` is never high while ``l2_ready`` is low. No gate follows a
port register and no port register has an asynchronous clear, so every output changes only after
a rising edge of ``clk`` and the neighbours need no precaution in the cycle in which ``rst_n``
falls. A reset of one or two cycles can end before the readies fall, and a beat or credit pulse in
the first cycle after ``rst_n`` rises is then lost. Held low at three rising edges or more,
``rst_n`` rises only after both readies are low.

This reset port stage came with release 1.1 (commit ``e1940cb``) and is part of the strip's RTL.
In release 1.0 (commit ``d21cf98``) the port registers took the synchronizer's output directly, so
the three outputs fell one edge earlier and a fall of ``rst_n`` near a rising edge could leave
them metastable for a cycle.


Scan
----

The strip has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Each chain passes one chain
of every other partition from west to east and returns through the top's own flip-flops, so it
starts and ends at the west pins. Every flip-flop on a chain is a scan flip-flop with only an
inverted output, so a chain inverts its data at every flop, and the pattern generator must take the
inversions from the netlist. Chain lengths are given in the Balalaika-PBC scan and reset simulation,
under Results. The longest, 9,837 flip-flops at placement, loads in 98.4 us at 100 MHz.

``scan_en`` is held at 1 in ``shift`` and at 0 in functional mode. It is buffered to every scan
flip-flop and to the test enable of every clock gate and is never registered, so shift and
capture follow the pin in the same cycle, and every clock gate passes the clock while it is high.

=================  ===========================================================================
mode ``shift``     constraint
=================  ===========================================================================
clock              ``clk`` at 10 ns, with the functional uncertainty and derates
``scan_en``        held at 1 by case analysis
every port         0 to 3 ns outside, counted from the mean register arrival
``rst_n``          the same 833 ps path from the pin as in functional mode
=================  ===========================================================================

The flow times ``scan_en`` itself with 3 ns outside and twelve functional cycles (10 ns) to every
scan flip-flop and clock gate, so it must change only between shift and capture.


Port timing
-----------

Every budget is the delay outside the strip, counted from the strip's mean register arrival at
each corner (see Clock). Inside, the strip keeps 833 ps less the outside budget and 25 ps of setup
uncertainty. Each input is driven by a ``BUFx2_ASAP7_75t_L`` cell and each output drives 3 fF.
Hold uses 8 ps of uncertainty, and 5% derates apply early and late to cells and nets.

==============  ===========================================  =====  =========  =========  =======
interface       ports                                        dir    outside,   outside,   inside
                                                                    max        min
==============  ===========================================  =====  =========  =========  =======
tiler           ``tiler_valid``, ``tiler_data``              in     330 ps     0          478 ps
tiler           ``tiler_ready``                              out    330 ps     0          478 ps
L2 slice        ``l2_credit``                                in     375 ps     0          433 ps
L2 slice        ``l2_valid``, ``l2_addr``, ``l2_data``,      out    375 ps     0          433 ps
                ``l2_ready``
scan            ``scan_in``, ``scan_out`` (functional)       both   375 ps     0          433 ps
==============  ===========================================  =====  =========  =========  =======

Every functional port is registered next to its pins, so each budget is one register-to-register
hop. The sign-off slack of each level is given under Hand-off views. The flat timing of run
``flat_4`` met setup by 24.7 ps at SS and hold by 6.0 ps at FF over the whole strip. Across the
partition boundaries its smallest hold slack is 24.5 ps at FF.


L2 slice
--------

The L2 slice returns one credit on ``l2_credit`` for each write and grants its full credit count,
at most 255, after ``l2_ready`` rises. It takes a fall of ``l2_ready`` as the loss of every
outstanding credit. The slice must return the credit of every write within 32 cycles of that
write, so that no credit of a write made before a reset arrives after ``l2_ready`` rises again.

At two triangles a cycle the strip writes about 0.4 to 0.65 words a cycle, for meshes with 0.5 to
1 new vertex a triangle. To keep the port from throttling, the credit count must cover the
slice's credit loop at that rate, which is at least 21 credits when credits take the full 32
cycles to return.

The header of a block is written after every other word of that block. All other writes are in
an order that is free. The parameter buffer must be large enough, or the tiler must track the
headers written, so that the region pointer never returns to a region whose header has not been
written.


Lanes and the tiler
-------------------

``LANES`` is 5 and fixed. The tiler's limit of open blocks is set to the same value, one block on
each lane, each under a 3-bit tag. A start that would open more than ``LANES`` blocks closes the
least recently used one. That block's header is flagged, the tag's later triangles are dropped
until it starts again, and the start costs the tiler stream up to two cycles (Balalaika-PBC
interface, Protocol errors and limits).

The strip compresses 2,000 triangles per 1000 cycles, one tiler beat a cycle, while the tiler
keeps at least four blocks open and sends at most 16 consecutive triangles of one block while
others are open. Each lane that holds an open block then runs at 500 per 1000 cycles, so a fifth
open block adds nothing. Blocks sent one after another are compressed at about 570 per 1000
cycles for blocks of 250 triangles, because the next block opens on another lane while the last
one's lane still works through its queue. A block of separate quads runs at about 0.47 triangles
a cycle at best on its lane. The ``workload`` run of the testbench measured 2,000.0 and 500.5,
and blocks of separate quads on one lane ran at 0.457 triangles a cycle (``make rate-sim``).


Hand-off views
--------------

``make handoff`` builds the views below from the routed levels and checks the abstract and the
timing model against the strip flat. The abstract and both timing models are also committed with
the design, and sign-off compares them with the ones it builds again. The views are described in
the Implementation flow, under Hand-off, and in Hand-off views of the strip.

==========================  ==========================================  =======================
view                        contents                                    source
==========================  ==========================================  =======================
GDS                         the strip, with the partitions' own         release run,
                            layouts in place                            DRC and LVS pass
abstract (LEF)              outline, pins, the M8 and M9 straps as      release run,
                            supply pins, and blockages by layer         committed
timing model (Liberty)      the strip at SS and at FF, every arc        release run,
                            counted from ``clk``                        committed
netlist (Verilog)           the routed netlists of ``pbc``,             release run
                            ``pbc_lane`` and ``pbc_packer``
parasitics (SPEF)           one file for each level: ``pbc``,           release run
                            ``pbc_lane``, ``pbc_packer``
constraints (SDC)           one file for each mode: ``func`` and        constraints at
                            ``shift``, as the strip flat reads them     ``2a79c3b``
flat clock and hold         arrivals, skew and the boundary hops at     ``flat_4``
reports                     SS and FF
==========================  ==========================================  =======================

=====================================  ================  ================  ================
figure (``signoff_7``)                 ``pbc_lane``      ``pbc_packer``    ``pbc``
=====================================  ================  ================  ================
setup slack, worst (func, SS)          +4.8 ps           +6.0 ps           +30.3 ps
hold slack, worst (func, FF)           +3.8 ps           +5.2 ps           +10.1 ps
power on the workload (TT)             48.35 mW          43.00 mW          307.20 mW, strip
static IR drop, VDD                    0.56%             0.43%             1.15%
router faults, DRC, LVS                0, pass, pass     0, pass, pass     0, pass, pass
lines and branches covered             100%, 99.7%       100%, 100%        99.9%, 99.5%
mutants caught, all and control        27/30, 19/20      26/30, 18/20      28/30, 19/20
placed cells                           28,727            48,148            76,696
=====================================  ================  ================  ================

Every level passes its whole sign-off in run ``signoff_7``, and a release run (``--release``) of
each passes too. The top's static drop counts the partitions' own power (307.2 mW over the strip
on the workload) through the assumed pads and the strip's M8 and M9 grid. A chip that feeds the
strip from other pads has to run the top's IR analysis again.


Estimates
---------

The SRAM macros have a typical timing view only, and it is used at every corner with a 10%
derate on its delays and on its setup and hold checks, each in the pessimistic direction. Every figure that rests on it is an estimate: the macro access and hold paths, the
partitions' insertion (their macro clock pins are sinks), and therefore the published arrival,
the skew and the trunk figures above, and the FF figures in particular. The IR drop rests on the
assumed macro powers (3 mW for each 1R1W macro and 2 mW for each single-port macro) and on the
assumed pads.
