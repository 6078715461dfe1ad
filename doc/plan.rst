Balalaika-PBC implementation plan
=================================

Balalaika-PBC is built as one ASAP7 strip of 46 SRAM macros and about 225,000 placed cells,
clocked by ``clk`` at 1.2 GHz (833 ps). The top level ``pbc`` holds the distributor, the reset
logic, the L2 port and a corridor of top cells along the south edge. ``LANES`` (5) copies of the
lane partition ``pbc_lane`` and one packer partition ``pbc_packer`` are hardened and placed above
the corridor. What the strip does is defined in the Balalaika-PBC specification, and what is seen
at its ports in the Balalaika-PBC interface. This document specifies how it is built.

Every figure below is a target until the run table reports it. Figures that rest on the SRAM
macros' typical-only timing view are marked as estimates.


Levels and partitions
---------------------

============  ==============  ======================  ========  ============
level         module          instance in ``pbc``     macros    cell ceiling
============  ==============  ======================  ========  ============
top           ``pbc``                                 0         60,000
distributor   (top logic)     ``u_distributor``
lane          ``pbc_lane``    ``g_lane[l].u_lane``    8 each    110,000
packer        ``pbc_packer``  ``u_packer``            6         100,000
============  ==============  ======================  ========  ============

``LANES`` is the package constant ``pbc_pkg::LANES``, so that the packer's ports follow it
without a parameter override. The lanes are identical and take no lane number. The cell
ceilings are part of the locked limits and are twice the first estimates of 30,000 cells at the
top, 55,000 in a lane and 50,000 in the packer.

Cell counts
~~~~~~~~~~~

The first estimates gave about 300,000 placed cells at four lanes. Trial synthesis at four lanes
gave far less, and the estimates were corrected from it. ``LANES`` was planned at 4, with any
value from 2 to 5 accepted after trial synthesis to bring the strip nearest 300,000 cells. At
four lanes the strip holds about 161,000 placed cells. Five lanes bring it nearest, to about
199,000 in the lane count trial, so ``LANES`` is 5 and is now fixed.

The trial was run with 16-record distributor queues. Their increase to 32 records (Sizes and
margins) adds 11,440 flip-flops to the top, and synthesis of the top at 57d25ec gives 50,643
cells where the trial gave 33,750 at five lanes.

==========  ===============  ==================  ==================  ==================
level       first estimate   trial, four lanes   synthesis, five     placed, five lanes
                                                 lanes (57d25ec)     (estimate)
==========  ===============  ==================  ==================  ==================
lane        55,000           22,577              22,815              24,500 each
packer      50,000           31,121              38,815              41,800
top         30,000           28,402              50,643              61,200
strip       300,000          149,831             203,533             225,700
==========  ===============  ==================  ==================  ==================

The first estimates count placed cells, and the two synthesis columns synthesized cells. The
placed estimate adds the growth that the first placement of each level gave, 7.5% in the lane,
7.8% in the packer and 21% at the top (28,407 to 34,319 cells). The top's estimate is just above
its ceiling of 60,000, so its growth must be checked against that ceiling at its first five-lane
placement.

Partitions and their ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every functional partition port is driven by a flip-flop or feeds one, with at most a buffer
between, so that every boundary is a register-to-register hop. Flow control across boundaries
uses credits, because a ready signal would need a combinational turn inside a partition. The
corridor carries ``CORRIDOR_STAGES`` (1) register stage on every partition bus in each direction.

Distributor
    Input registers at the tiler pins and a skid queue behind the registered ``tiler_ready``,
    slot decode, the configuration registers, the tag states, the region pointer, block
    numbering, lane choice, one queue of ``DIST_QUEUE_RECORDS`` (32) records for each lane, a
    credit counter for each lane and the serializer that sends a record in two beats. A queue
    entry stores 143 bits, since the top bit of a 144-bit record is zero in every kind.

Lane
    Input queue, hash, probe, confirm, assign, encode, insert and output, in pipeline order. The
    probe cycle holds the macro read, the tag compare and the way select. The insertions of
    triangle ``n`` reach triangle ``n+1`` through bypass registers compared beside the macro read
    data. Vertex inserts wait in an insert queue of five entries. A triangle is issued only
    while at most four inserts are queued or arriving, since the queue writes one entry a cycle
    while it holds any and the triangle in stage 2 can add three more before this one's three
    arrive.
    The bypass covers the previous triangle's inserts, the queue and the last two table writes.
    Valid bits, the top slot bit of every vertex way and the replacement pointers are flip-flops
    cleared in one cycle at a block start.
    The output cuts each block's code stream into full 64-bit beats across triangle boundaries.
    Code bits wait in a pack of up to 99 bits only while a list beat can take the bus and no
    block end is in flight, and bits that hold a triangle's first code leave within the
    eight-cycle latency. An arriving code is shifted both as a plain and as a reused code, so
    the late reuse select follows the shifter. The vertex list buffer reads up to four beats
    ahead of the bus, so that a list beat is ready in the cycles that list writes keep from the
    macro.

Packer
    ``LANES`` code inputs, one staging buffer for each lane, the bit packer, the header buffer, a
    round-robin word arbiter in which headers take priority, and the write port to the top.

A block start in a lane invalidates every queued vertex insert and every bypass entry, of both
tables, in the cycle after the start triangle is resolved and together with the table valid
bits. The pending table writes of older blocks are dropped, and no entry of an older block can
match a lookup of the new one. The lookups of the start triangle itself miss in every way. The
entries therefore carry no block identity. The plan first gave each entry a block parity bit and
then a serial number, because one parity bit lets a third block match the first block's entries
when a one-triangle block sits between them on one lane. Dropping every older entry covers that
case as well and needs no compare.


Memories
--------

===============  ======  ======================  ===========  ===============  ========  ========
use              level   kit macro               type         size (um)        count     IR (mW)
===============  ======  ======================  ===========  ===============  ========  ========
vertex table     lane    ``fakeregfile_128x64``  1R1W 128x64  8.36 x 33.60     2 a lane  3
edge table       lane    ``fakeregfile_64x64``   1R1W 64x64   8.36 x 28.00     4 a lane  3
history ring     lane    ``fakeram7_256x32``     SP 256x32    8.36 x 42.00     1 a lane  2
vertex list      lane    ``fakeram7_128x64``     SP 128x64    16.72 x 21.60    1 a lane  2
header buffer    packer  ``fakeram7_128x64``     SP 128x64    16.72 x 21.60    1         2
output staging   packer  ``fakeregfile_128x64``  1R1W 128x64  8.36 x 33.60     5         3
===============  ======  ======================  ===========  ===============  ========  ========

That is 8 macros in each lane and ``LANES`` + 1 in the packer, a staging buffer for each lane
and the header buffer, so 46 in all. They cover 2,210 um\ :sup:`2` in a lane, 1,766 um\ :sup:`2`
in the packer and 12,818 um\ :sup:`2` in the strip. Every macro is instantiated through
``pbc_ram_1r1w`` or ``pbc_ram_sp`` and simulated with the project's own model, because the kit
ships stubs or models with other ports. A read of the 1R1W address being written returns the
old word, and the single-port macros hold their last read data through a write.

The macros have a typical timing view only. It is used at every corner with a 10% derate, and
every timing figure that rests on it is an estimate. Their signal pins are on the left edge on
M4. The register files have separate ``rclk`` and ``wclk`` pins. Every macro clock pin is
driven by a clock gate inside the wrapper and is a clock sink behind that gate (Macro clock
gating and workload power).


Clocks and modes
----------------

=========  ==========  ============  ===================================================
mode       period      ``scan_en``   use
=========  ==========  ============  ===================================================
``func``   833 ps      0             functional operation
``shift``  10 ns       1             scan shift at 100 MHz on the same ``clk`` port
=========  ==========  ============  ===================================================

``clk`` is the only clock. Both modes use an uncertainty of 25 ps for setup and 8 ps for hold and
5% on-chip variation on cells and nets. Setup is closed at SS (0.63 V, 100 C) and hold at SS and
FF. Timing views are written at SS, TT and FF.


Reset
-----

``rst_n`` enters at the west edge and is synchronized by the two stages of ``pbc_sync``, which
assert asynchronously and release on the clock. Since ``rst_n`` may fall anywhere in the cycle, one
more flip-flop (``open_q``) registers the synchronizer's output, and the port registers of
``tiler_ready``, ``l2_ready`` and ``l2_valid`` and every register of the reset tree take that copy.
Both fall at the second rising edge after ``rst_n`` falls (the third when the fall lands within the
setup time of ``open_q``), one edge before the logic behind the ports enters reset. The stretch
counter takes the synchronizer's output itself, because the reset tree stands between it and every
partition. It holds every level in reset for ``RESET_STRETCH`` (32) cycles. The reset tree is
registered, with one flip-flop driving the ``rst_n`` pin of each partition and others driving the
top logic, and every branch releases in the same cycle.

Every control flip-flop resets synchronously, because the kit's scan flip-flops have no
asynchronous clear. ``pbc_sync`` is the only exception, and its two flip-flops stay out of the
scan chains. ``open_q`` has no reset and is a scan flip-flop on a chain like the rest. Data
flip-flops that are always written before they are read have no reset.

``open_q`` came with release 1.1 (commit ``e1940cb``), which made it as an ECO on the routed
top of release 1.0. It is now part of the RTL and is built with the rest of the top. In release
1.0 (commit ``d21cf98``) the port registers and the reset tree took the synchronizer's output
directly and fell one edge earlier, so a fall of ``rst_n`` near a rising edge could leave the
three port outputs metastable for a cycle.


Scan and clock gating
---------------------

Full scan uses the kit's ``SDFH*`` flip-flops. They are swapped in after the floorplan and
stitched by location after the first global placement. Each partition has four chains. The top
links them, with its own flip-flops, into eight chains that start and end at the west pins. Each
chain runs east through the partitions in the corridor and comes back, so that every cut of the
corridor carries at most 16 scan nets.

``scan_en`` is buffered from its pin to every scan flip-flop and clock gate and is never
registered, so that shift and capture follow the pin in the same cycle. It is timed in ``shift``
and held at 0 by case analysis in ``func``.

Clock gates are ``ICG*`` cells behind ``pbc_clock_gate``, with the test enable on ``scan_en``.
They gate large register groups that share one enable, such as the distributor's record queues,
and every group of registers that holds its value in idle cycles. Each macro clock pin has a
separate gate behind ``pbc_macro_clock_gate`` (Macro clock gating and workload power). In
``shift`` every gate passes the clock.

A gate's enable is the OR of every condition that loads a register behind it. The synchronous
reset, ``code_credit`` returns, configuration loads and the vertex list drain all count, and all
of them can arrive while a lane holds no open block. The lane's block state is therefore never an
enable on its own. A gate enabled by it would shut at the first reset edge, which clears that
state, and the registers behind it would miss the rest of the reset and stay unknown. An idle
lane would also miss the credits returned while the packer drains and stall for good once it has
a record to send.


Floorplan
---------

The strip is a 5:1 rectangle between the tiler to the north and the L2 slice to the south. From
west to east it holds the distributor region, the five lane sites and the packer site. The lanes
and the packer stand full height above the corridor, and the distributor region takes the full
height of the strip.

Outline
~~~~~~~

A partition takes the strip height less the 16 um corridor. Its width holds its row area at the
starting utilization of 63%, plus its macros and their 2 um halos, over its core height, which
is the partition height less a margin of 1.08 um on each side. The row area counts every
flip-flop as the ``SDFHx1`` scan flip-flop (0.3645 um\ :sup:`2`) that replaces it. The
distributor region is sized by the same rule from the top's cells that do not stand in the
corridor, over the strip's core height. The strip height is then chosen so that the sum of the
widths is five times the height.

At four lanes with 16-record queues the partitions were 104 um high, and the strip was placed at
597.456 by 120 um. At five lanes with 32-record queues the same height would make the strip
about 808 um long, 6.7 to 1, so the outline is derived again at 5:1 from the synthesis at
57d25ec. The figures below are targets until the five-lane layout produces them.

=============  ======================  ======================  ==========  ================
site           cells after scan swap   macros and halos        width (um)  x (um)
               (um\ :sup:`2`)          (um\ :sup:`2`)
=============  ======================  ======================  ==========  ================
distributor    11,840                  none                    138         1 to 139
lane 0 to 4    3,908 each              3,483 each              83 each     141 to 564
packer         7,603                   2,758                   126         566 to 692
gaps           6 x 2.16 um
=============  ======================  ======================  ==========  ================

With partitions 122.24 um high (core 120.08 um) and a strip 138.24 um high (core 136.08 um), the
widths add up to about 693 um, so the strip is about 693 by 138 um, 5.0 to 1. Its area of
95,800 um\ :sup:`2` holds 12,818 um\ :sup:`2` of macros and about 40,300 um\ :sup:`2` of cells
after the scan swap.

The distributor region grew more than any other site. It was planned at 60 um wide and placed
at 76.84 um at four lanes with 16-record queues, because the top has about 15,000 flip-flops
where the plan counted the queues alone. At five lanes its record queues hold 5 x 32 x 143 =
22,880 bits in flip-flops. These take 8,340 um\ :sup:`2`, 70% of the region's cells, and need
13,240 um\ :sup:`2` of rows at 63%. The whole region needs about 18,800 um\ :sup:`2` of rows,
which is 138 um of strip length at the five-lane height and would be 160 um at 120 um.

Partitions are separated by plain gaps of 2 um, which snap to 2.16 um on the row and track grid,
and no gap may exceed 12 um. No top cells are placed in the gaps.

Corridor
~~~~~~~~

M7 is vertical on ASAP7, so the top can cross a partition only from north to south. Every
east-west top net therefore runs in the corridor on M4 and M6, with its repeaters and pipeline
registers there. M2 serves the corridor's own cells.

A record bus has 74 wires (``tri_valid``, 72 data bits and ``tri_credit``) and a code bus 76
(``code_valid``, 64 data bits, 7 length bits, 3 kind bits and ``code_credit``). A cut between two
sites carries a record bus for every lane east of it and a code bus for every lane west of it,
so at five lanes every cut carries five buses, 370 to 380 wires. Scan (16), resets and the clock
bring each cut to about 400 nets.

In 16 um, M4 (48 nm pitch) has 333 tracks and M6 (64 nm pitch) has 250. About three quarters,
440 tracks, are usable after the clock trunk's double-width rule and the pin access of the
corridor's cells. The cut then fills about 91% of the usable tracks, against 75% at four lanes.
The first top route at four lanes met the planned 330 nets between lanes but carried 490 at the
packer, where the L2 port's registers spread west under the last lane, and it overflowed there
over the router's 25% derate. The 16 um corridor is therefore a target at five lanes, to be
confirmed by the top's first five-lane global route.

Pins
~~~~

==================  ==================================================================
ports               edge
==================  ==================================================================
clock, reset, scan  west, with ``clk`` at corridor height
``tiler_*``         north, over the distributor region (x 1 to 139, target), inside the
                    western quarter
``l2_*``            south, below the packer (x 566 to 692, target), inside the eastern
                    quarter
==================  ==================================================================

The L2 port registers stand in the corridor beside the L2 pins. Every pin of a partition is on
its south edge on M5, facing the corridor. In a lane the record pins are in the western part,
the clock, reset and scan pins in the middle, and the code pins in the eastern part. In the packer
the code pins are in the western part and the write pins in the eastern part, above the L2 pins.

Macro placement
~~~~~~~~~~~~~~~

Macros stand in columns beside the logic that uses them, with their pin edge facing it. Only R0
(pins to the west) and MY (pins to the east) are used. Each macro has a 2 um halo, and a soft
blockage 2 um deep along each pin edge keeps room for the hold buffers that the macro pins need.
Global placement leaves that strip empty, and hold repair may later fill it.

=========  =============================================  ===========  ==========================
level      column                                         orientation  macros (stacked height)
=========  =============================================  ===========  ==========================
lane       west edge                                      MY           vertex table copy 0, two
                                                                       edge macros (89.6 um)
lane       east side of the probe and insert logic        R0           vertex table copy 1, two
                                                                       edge macros (89.6 um)
lane       east edge                                      R0           history ring, vertex list
                                                                       (63.6 um)
packer     west edge                                      MY           staging 0 and 1, header
                                                                       buffer (88.8 um)
packer     east edge                                      R0           staging 2, 3 and 4
                                                                       (100.8 um)
=========  =============================================  ===========  ==========================

The probe and insert logic reads and writes all six table macros in one cycle, so it stands
between the first two columns. The history ring and the vertex list serve the later stages in the
eastern part of the lane.

The packer's two columns hold its five staging buffers and the header buffer only at the
five-lane height. Three staging buffers stand 100.8 um tall before the spacing between them,
which the 101.84 um core of a 104 um partition cannot take, so at that height the packer would
need a third column. The packer columns are a target until the five-lane floorplan is built.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signal routing uses M1 to M6 in the partitions and M1 to M7 at the top. Each partition carries
its own grid of rails on M1 and M2 and straps on M5 and M6, with its supply pins on the M6 straps.
The top joins the partitions through M7 and carries the strip's power straps on M8 and M9.


Clock distribution
------------------

The clock enters at the west edge, and the packer's macros stand up to about 690 um away at the
east end of the five-lane outline. Insertion delay must not exceed 650 ps from ``clk`` to any
flip-flop or macro clock pin, and skew must not exceed 120 ps. Skew is the spread of propagated
arrival over every flip-flop and macro clock pin of the strip, from extracted parasitics, at SS
and at FF, without derates. Both are measured flat across the two levels.

The trunk runs along the corridor on M6 with a double-width rule and large LVT buffers. Each
branch to a partition clock pin has the same wire length and buffer count where the floorplan
allows, so that the balance holds at both corners. A balance made of buffers on one branch and
wire on another drifts apart at FF. Inside a partition each macro clock gate hangs on the
register tree, at the branch that clocks the registers capturing its macro's read data, so that
macros are clocked neither early nor behind a second gate (Macro clock gating and workload power).

==================================================  ==========================================
part                                                budget at SS
==================================================  ==========================================
trunk, ``clk`` to a partition clock pin             at most 300 ps, each branch offset to its
                                                    partition's published figure
partition, clock pin to every sink                  published figure of about 300 ps, held
                                                    within 15 ps, spread at most 40 ps
top registers                                       the same target arrival as the partitions
margin                                              at least 20 ps
==================================================  ==========================================

The 120 ps of skew is shared as 40 ps of spread inside a partition, 30 ps between partitions
(each held within 15 ps of its published figure), 20 ps of trunk mismatch and 30 ps of margin.

With ``A`` the target mean arrival at the sinks (the trunk branch plus the partition figure), the
latest sink arrives at ``A + 15 + 20 + 10 = A + 45`` ps, counting the tolerance, half the spread
and half the trunk mismatch. For 20 ps of margin under 650 ps, ``A`` must be at most 585 ps. The
plan's nominal 300 + 300 ps is 15 ps above that, so each branch is set to at most 585 ps less its
partition's figure. The partition figure of about 300 ps comes from kit experience with a
partition of the 55,000 cells first planned. The lane and the packer are smaller (about 24,500
and 41,800 placed cells), and the trial tree may give less. The figure is an estimate in any
case, because the macro clock pins are timed from the typical view.

The trial trees (run record ``pbc_lane_cts_1``, placement estimates without derates, macro
clock pins timed from the typical view) set the partition figures below. Both partitions are
published at 245 ps at SS, so one trunk branch length serves all six. The lane's spread of
37.8 ps leaves 2.2 ps under its 40 ps share, which routing can take.

Routed and driven by the top's tree, the lane's insertion came to 195 ps and the packer's to
237 ps, because the trial trees were timed behind the constraints' ``BUFx2`` driving cell on
``clk``, which slows the first stage of the lane's tree by about 30 ps. The lane therefore placed
two ``BUFx4`` ahead of its tree's root, so that its insertion in the strip held the published
figure. In release 2.0 the lane's tree is a level deeper (path depth 5 to 7 against 5 to 6), and
behind two buffers its insertion came to 272 ps in the strip, so it keeps one. The packer's port registers later got clock gates of their own (see below), which brought
its insertion to 260.7 ps behind a ``BUFx12`` ahead of its root, so that buffer was taken out.
In release 2.1 the lane's leaves take up to 40 sinks within 60 um, for workload power, and
behind one ``BUFx4`` its insertion came to 230 ps in the strip. A second buffer ahead of the root
cost the lane's input ports their setup or hold margin in trial layouts, so the lane's figure was
measured again and is published at 230 ps (run record ``signoff_11``); its trunk branch is the
published arrival less 230 ps.

Registers behind a clock gate are the majority in both partitions, and the port budgets count
from the mean arrival over all registers. A partition's ungated port registers therefore hang on
always-enabled gates of the same kind, in groups of up to eight, so that the builder gives them
the same stages as the rest. Routed, the largest offset of a port register from the mean came
from 6.4 ps at SS and 2.0 ps at FF to 4.2 and 3.8 ps in the lane, and from 12.2 and 11.0 ps to
11.6 and 7.1 ps in the packer (``make port-offsets-<partition>``, run record ``partitions_3``).

==========================  ======================  ============================================
published figure            planned                 published, and in the strip
==========================  ======================  ============================================
``pbc_lane`` insertion      about 300 ps at SS      230 ps at SS within 15 ps, spread at most
                                                    40 ps; routed in the strip 230.0 to 230.3
                                                    ps (spread 33.3 ps), 137.4 to 137.6 ps at
                                                    FF
``pbc_packer`` insertion    about 300 ps at SS      245 ps at SS within 15 ps, spread at most
                                                    40 ps; routed in the strip 254.2 ps (spread
                                                    34.4 ps), 152.7 ps at FF
each trunk branch           585 ps less the         the published arrival less the partition's
                            partition figure        figure within 15 ps (325 and 310 ps); 308.0
                                                    to 334.4 ps to the lanes and 281.7 ps to the
                                                    packer at SS (two branches short), 194.9 to
                                                    231.0 ps at FF
mean register arrival       at most 585 ps at SS    published 555 ps at SS within 15; 550.6 ps
                                                    at SS and 362.8 ps at FF over every sink of
                                                    the strip; the top's own registers 557.3
                                                    and 374.8 ps
latest sink, skew           650 ps, 120 ps          580.0 ps; 62.5 ps at SS and 58.1 ps at FF
==========================  ======================  ============================================

The figures in the strip come from the flat timing of release 2.1's build (run record
``signoff_11``); the release 1.0 run is ``make signoff`` on a clean checkout of commit
``d21cf98`` (run record ``signoff_4``). The tree builder holds each
partition pin at the arrival of the top's own 29,000 registers less the partition's figure, so
the trunk follows the top's tree: it came to 337.6 to 349.7 ps in the build of ``3c7e6e9``, to
293.5 to 309.0 ps in that of ``a89d0a6``, to 286.0 to 308.4 ps in release 1.0, and to 281.7 to
334.4 ps in release 2.1, where a build with ``BUFx12`` among the top tree's buffers had come to
347.5 to 370.5 ps. Between two
builds that differ only in placement density (0.85 and 0.86) the pins moved by up to 18.4 ps
(run record ``pbc_trunk_2``), against the plan's 5 ps. A trunk of the plan's own was built and
routed (run record ``pbc_trunk_1``): a stem and three levels of halves along the corridor, ten
inverters to every partition pin over the same 49 um of wire from the taps. Its pins matched
within 5.2 ps, but routed they came to 337.9 to 343.1 ps, because over 700 um of matched wire
each stage took about 34 ps, and the top's registers behind it came 35 to 45 ps after the
partitions', past the 650 ps limit. The trunk stays a listed miss.

Port budgets at every level count from the mean clock arrival at that level's registers, not
from the clock port. A port delay counted from the clock port would ignore about 600 ps of
insertion, and a register clocked at 600 ps could not meet the 433 ps that the L2 outputs leave
inside the strip. The neighbours must then clock their interface registers at the strip's
published arrival, 555 ps at SS and 358 ps at FF within 30 ps (run ``signoff_4``).


Hold closure
------------

Hold is checked in flat timing at SS and FF with extracted parasitics and 5% on-chip variation,
and every partition-to-partition and partition-to-top path must be clean at both corners. The
boundary hops are the record buses and their credits between the distributor and each lane, the
code buses and their credits between each lane and the packer, and the write bus and its credit
between the packer and the L2 port. Misses on these hops are fixed in the corridor, at the capture
register where it stands there and otherwise on the corridor side of the partition pin, so that
the partitions keep their signed-off views.

The macro input pins need hold padding at every corner, about 50 ps from the typical view, which
is an estimate. A lane has 971 macro input pins (144 on each vertex table copy, 142 on each edge
macro, 42 on the ring and 73 on the list). Five hold cells on every pin would take 283 um\ :sup:`2`
as ``HB1xp67`` (0.058 um\ :sup:`2`) or 354 um\ :sup:`2` as ``BUFx2`` (0.073 um\ :sup:`2`). The
first placed lane has 4,086 um\ :sup:`2` of cells, not the 5,780 um\ :sup:`2` first planned, so
this is 6.9% or 8.7% of its cell area against the limit of 7%. Hold repair must therefore use
the delay cells and pad each pin only by what it needs at each corner. The packer's 793 macro
input pins would take about 3% of its cells.


Power and IR drop
-----------------

The static IR drop limit of 3% of the supply on each rail is shared between the levels, since
their drops add. Each partition is allowed 0.75% and the top 2.25%. For IR analysis each 1R1W
macro draws 3 mW and each single-port macro 2 mW, which gives 22 mW a lane, 17 mW in the packer
and 127 mW for the strip. Over the 0.096 mm\ :sup:`2` of the target outline the macros alone draw
1.3 W/mm\ :sup:`2`.

The bump map is not given. The plan assumes a 16 um pad for each rail on a 50 um pitch over the
whole strip, with the two rails staggered. Each pad feeds the M9 straps under it, and the pad
positions are part of the top's sign-off configuration. M8 and M9 carry no signals, so the top
fills them with straps: M8 pairs every 5.4 um, and on M9 a bundle of five straps of one rail
under each pad column. With one M9 strap a pad column and M8 pairs every 20 um the top's drop
was 4.99%, once the partitions' own power counted at the top (run record ``signoff_3``); with
the new grid it is 1.80% on VDD and 1.55% on VSS (run record ``signoff_4``).

The assumed macro powers serve the IR analysis and the sign-off's power figure, which adds them to
the power of the macros' clock pins. They do not change with the clock gating of the macros.


Macro clock gating and workload power
-------------------------------------

Every macro clock pin is driven by a clock gate of its own inside the memory wrapper, opened only
in the cycles that access its port. The kit's macro models charge 1.345 pJ on every edge of a
clock pin, which is 3.2 mW a pin at 1.2 GHz whether the port is used or not. Release 1.1 tied every
macro clock pin to ``clk``, so the strip's 81 pins drew about 261 mW of its 471.4 mW on the
workload.

==================  ========  ================  ===================================
wrapper             pin       gate instance     enable
==================  ========  ================  ===================================
``pbc_ram_1r1w``    ``rclk``  ``u_read_gate``   ``read_en``
``pbc_ram_1r1w``    ``wclk``  ``u_write_gate``  ``write_en``
``pbc_ram_sp``      ``clk``   ``u_gate``        ``enable`` (a read or a write)
==================  ========  ================  ===================================

The gate is ``pbc_macro_clock_gate``, one ``ICGx4_ASAP7_75t_L`` with its test enable on
``scan_en``, so every macro gate is open in ``shift``. It is sized for the macro clock pin of
25 fF. An x1 gate would drive it in about 141 ps at SS with a slew of 291 ps, beyond the 227 ps at
which the macro model's slew index ends. The x4 gate drives it in about 54 ps, and the slew at the
pin must stay under 100 ps at SS.

A read enable is asserted only for reads whose data is used. The vertex and edge tables are not
read for the lookups of a block's first triangle, nor for those of the triangle behind it, whose
results the start's flush discards. The packer's staging buffers are not read for rows past a
word's last row. Registers that hold their value in idle cycles are gated by the rule under Scan
and clock gating.

Gate enable timing
~~~~~~~~~~~~~~~~~~

The tree balances each macro gate's output to the registers like any other sink, so the gate's
clock pin sees the clock one gate delay, about 54 ps at SS, before the registers that launch its
enable. The enable path therefore has one cycle less that delay, the gate's setup time and the
25 ps uncertainty, with 5% on-chip variation on both clock paths and on its own cells.

=====================================  ==================================================  =========
path                                   derivation                                          at SS
=====================================  ==================================================  =========
enable, built tree                     833 - 54 gate delay - 25 uncertainty, less the      754 ps
                                       gate's setup and the variation outside the common
                                       path
enable, before the tree                the same, less the ideal clock's 30 ps of           724 ps
                                       variation (315 ps at launch, 285 ps at capture)
=====================================  ==================================================  =========

An enable decoded by logic that fills a whole cycle would miss by up to the gate's delay, so every
macro enable comes from a register or from shallow logic behind one. Until the tree is built,
placement clocks the gates' clock pins 54 ps ahead of the registers, so that the enables are
timed with this budget from the first placement.

Where the gates hang
~~~~~~~~~~~~~~~~~~~~

Each macro gate is placed beside its macro clock pin, in the place of the ``BUFx16f_ASAP7_75t_L``
that the release 1.1 flow put there, and hangs on an ungated net of its partition's tree: never
behind another gate, because a macro behind a second gate would lose its accesses in every cycle
that gate is shut. The net is chosen once the register tree stands. The candidates are the nets
of the branch that clocks the registers capturing the macro's read data, from their leaf up to
the root, the nets of the branch of the leaf nearest the macro pin, and every ungated net driven
from within a cluster's diameter (40 um) of the pin. Each is tried with the gates on it, and the
one that leaves the partition's flip-flops and macro pins the least spread is kept, then the one
that brings the macro pins nearest the registers' mean arrival. Where every candidate clocks the
macro ahead of the registers, the gates may hang behind one or two ``BUFx2_ASAP7_75t_L`` on the
net, which delay the macro but put no second gate in its path; the packer's staging macros take
them (run record ``power_trials_2``). Both gates of a 1R1W macro take the same net.

Two simpler rules were tried first (run record ``gating_1``). Aiming each gate's net at the
registers' mean less a nominal gate delay of 54 ps left the macro pins 36 ps (lane) and 21 ps
(packer) after the registers, since the gate and its wire take more than that, and the packer's
hold cells on macro inputs doubled. Keeping to the capture registers' branch let a gate hang on a
net far from its macro, whose wire then slowed every register below that net, and the packer's
sinks spread over 60.8 ps. With the rule above, the tree step left the lane's sinks within
37.6 ps and the packer's within 33.6 ps at SS, with the macro pins' mean within 2 ps of the
registers'.

A macro pin that arrives after its capture registers launches its read data that much later, and
the difference comes off the probe cycle's 568 ps (Sizes and margins). A late macro pin also
needs more hold delay on its inputs, which counts against the hold buffer limit, and it counts in
the partition's spread of at most 40 ps. These figures rest on the macros' typical view and are
estimates.

Power by level
~~~~~~~~~~~~~~

Power is taken on the workload at TT, as the sign-off's power check measures it at the top. The
release 1.1 figures come from run record ``signoff_6``. The release 2.0 figures are an estimate
(run record ``power_estimate``, ``make power-estimate``), made before any gated build from the
access count of every macro port on the workload and the TT models of the macros and the gate,
and the sign-off figures come from the release run, ``signoff_7``.

=================  ==========  ================  ==============  ============  ==============
level              macro       their power,      release 1.1     release 2.0,  release 2.0,
                   clock pins  release 1.1                       estimate      sign-off
=================  ==========  ================  ==============  ============  ==============
lane, each of 5    14          about 45 mW       76.3 mW         48.5 mW       48.35 mW
packer             11          about 35.5 mW     67.8 mW         43.3 mW       43.00 mW
top's own cells    none        none              about 22 mW     22.2 mW       22.46 mW
strip              81          about 261 mW      471.4 mW        308.0 mW      307.20 mW
=================  ==========  ================  ==============  ============  ==============

The goal for the strip is at most 400 mW, 15% below release 1.1. Where the estimate saves more
than 15%, its figure becomes the goal, and each partition's goal is its estimated figure. The
estimate saves about 35%, nearly all of it from the gates on the pins. The clock tree's own power
(buffers, gates and wire) is measured last. A change of its buffer count or size is made on every
branch of a level alike, because buffers and wire scale differently between SS and FF, and it is
kept only after flat skew has been measured at both corners.

What stays
~~~~~~~~~~

Gating changes the power and nothing seen at the ports. Every target of the specification stays,
as do the throughput, the two fixed latencies, full scan, the ports cycle for cycle (the committed
expected outputs do not change), the outline, the partitions' pins and the published insertion of
245 ps at SS, held within 15 ps with a spread of at most 40 ps. The workload, the testbench and the
committed cases of release 1.1 are not changed. Each partition's insertion is measured again with
the gates in and republished if it moves, and the flat insertion, skew and boundary hold are
measured again.


Cell mix
--------

At most 32% of cells are SLVT. Flip-flops, clock gates and clock buffers are LVT, and synthesis
mixes LVT, RVT and SLVT in the logic. Hold buffers stay under 7% of cell area at every level.


Throughput
----------

A lane takes one triangle every two cycles, 500 triangles per 1000 cycles while it has input.
The tiler port takes one beat of two triangles a cycle, 2,000 triangles per 1000 cycles, which
keeps four lanes busy. The strip figure is therefore 2,000 per 1000 cycles at five lanes as at
four. The fifth lane was added for size (Cell counts) and does not raise it.

The figure holds only while the tiler keeps at least four blocks open and sends at most 16
consecutive triangles of one block while others are open. Blocks sent one after another are
compressed at about 570 per 1000 cycles for blocks of 250 triangles, because the next block opens
on another lane while the last one's lane still works through its queue. A block start costs no
lane slot, because the start rides in the record of the block's first triangle and configuration
records go to a lane only after a change. With a separate start record, a block of 250 triangles
would take 502 cycles, which gives 498 per 1000 cycles.

Both figures are measured in the sustained workload run, which keeps four blocks open.

===============================  ===============================================  ==========
figure                           measure                                          target
===============================  ===============================================  ==========
``triangles_per_kcycle``         triangles taken at the tiler port per 1000       2,000
                                 cycles
``lane_triangles_per_kcycle``    ``triangles_per_kcycle`` divided by the number   500
                                 of open blocks (4)
===============================  ===============================================  ==========

The lane figure is divided by the open blocks and not by ``LANES``, because only a lane that
holds an open block has input. Divided by five, lanes that run at their full rate would show 400.


Sizes and margins
-----------------

==========================  ==============================================================  ========
item                        derivation                                                      figure
==========================  ==============================================================  ========
record bus                  144-bit record in two 72-bit beats, one record every two        72 bits
                            cycles, so the bus is fully used at the lane rate
distributor queue           a run of 16 triangles arrives in 8 cycles while the lane is     32
                            busy with earlier ones, which 16 records absorb. With 16,
                            the workload still lost 1.6% of the tiler rate at block
                            boundaries, and 32 records absorb those too
``TRI_CREDITS``             the credit loop through the port registers, the corridor        8
                            stages and the lane's input queue is about 8 cycles, and at
                            one record every two cycles 4 records are in flight
``CODE_CREDITS``            the loop through the port registers and the corridor stages     16
                            is about 6 cycles, at one beat a cycle
``WR_CREDITS``              the loop is about 6 cycles, and two triangles a cycle at one    8
                            new vertex each need about 0.62 words a cycle (79 bits of code
                            and list a triangle), which 4 credits would barely cover
reset region size           1 header word, 32 list words and 100 code words, since          133
                            256 triangles of at most 100 bits fill 100 words
smallest region             header, list and one code word                                  34
probe cycle                 833 - 25 ps uncertainty - 240 ps macro clock-to-data (218 ps    568 ps
                            and 10% derate) leaves this for tag compare, way select and
                            setup (estimate)
partition side of a hop     833 - 650 ps outside - 25 ps uncertainty                        158 ps
packer's code inputs        833 - 620 ps outside - 25 ps uncertainty, because the packer's  188 ps
                            deeper tree narrows these windows and the corridor side of
                            the hop had 145 ps of flat setup slack
tiler input inside          833 - 330 - 25, from pin to register                            478 ps
L2 output inside            833 - 375 - 25, from register to pin                            433 ps
corridor                    about 400 nets at five lanes against 440 usable M4 and M6       16 um
                            tracks (target)
==========================  ==============================================================  ========

One L2 word a cycle at two triangles a cycle allows 128 bits of code and list a triangle, about
1.8 new vertices a triangle, and the eight write credits over the six-cycle loop allow 1.33 words
a cycle, so neither the packer's writes nor its credits limit the strip below the code bus's own
bound.
