Balalaika-PBC implementation plan
=================================

Balalaika-PBC is built as one ASAP7 strip of about 300,000 placed cells and 37 SRAM macros,
clocked by ``clk`` at 1.2 GHz (833 ps). The top level ``pbc`` holds the distributor, the reset
logic, the L2 port and a corridor of top cells along the south edge. ``LANES`` (4) copies of the
lane partition ``pbc_lane`` and one packer partition ``pbc_packer`` are hardened and placed above
the corridor. What the strip does is defined in the Balalaika-PBC specification, and what is seen
at its ports in the Balalaika-PBC interface. This document specifies how it is built.

Every figure below is a target until the run table reports it. Figures that rest on the SRAM
macros' typical-only timing view are marked as estimates.


Levels and partitions
---------------------

============  ==============  ======================  =============  ======  ============
level         module          instance in ``pbc``     planned cells  macros  cell ceiling
============  ==============  ======================  =============  ======  ============
top           ``pbc``                                 30,000         0       60,000
distributor   (top logic)     ``u_distributor``       part of top
lane          ``pbc_lane``    ``g_lane[l].u_lane``    55,000 each    8 each  110,000
packer        ``pbc_packer``  ``u_packer``            50,000         5       100,000
============  ==============  ======================  =============  ======  ============

The cell ceilings are twice the planned counts and are part of the locked limits. ``LANES`` is
the package constant ``pbc_pkg::LANES``, so that the packer's ports follow it without a parameter
override. It is 4. After trial synthesis it may be set from 2 to 5 to bring the strip nearest
300,000 cells, and it is then fixed. The lanes are identical and take no lane number.

Every functional partition port is driven by a flip-flop or feeds one, with at most a buffer
between, so that every boundary is a register-to-register hop. Flow control across boundaries
uses credits, because a ready signal would need a combinational turn inside a partition. The
corridor carries ``CORRIDOR_STAGES`` (1) register stage on every partition bus in each direction.

Distributor
    Input registers at the tiler pins and a skid queue behind the registered ``tiler_ready``,
    slot decode, the configuration registers, the tag states, the region pointer, block
    numbering, lane choice, one queue of ``DIST_QUEUE_RECORDS`` (16) records of 144 bits for each
    lane, a credit counter for each lane and the serializer that sends a record in two beats.

Lane
    Input queue, hash, probe, confirm, assign, encode, insert and output, in pipeline order. The
    probe cycle holds the macro read, the tag compare and the way select. The insertions of
    triangle ``n`` reach triangle ``n+1`` through bypass registers compared beside the macro read
    data, and up to three vertex inserts wait in an insert queue that the bypass also covers.
    Valid bits, the top slot bit of every vertex way and the replacement pointers are flip-flops
    cleared in one cycle at a block start.

Packer
    ``LANES`` code inputs, one staging buffer for each lane, the bit packer, the header buffer, a
    round-robin word arbiter in which headers take priority, and the write port to the top.

Each queued insert and bypass entry of a lane carries the serial number of its block, wide
enough that it cannot repeat while an entry lives. A single parity bit is not enough, because a
one-triangle block can sit between two blocks on one lane, and the third block would then match
the first one's entries. At a block start the pending table writes of older blocks are dropped.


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
output staging   packer  ``fakeregfile_128x64``  1R1W 128x64  8.36 x 33.60     4         3
===============  ======  ======================  ===========  ===============  ========  ========

That is 32 macros in the lanes and 5 in the packer. They cover 2,210 um\ :sup:`2` in a lane,
1,485 um\ :sup:`2` in the packer and 10,326 um\ :sup:`2` in the strip. Every macro is instantiated
through ``pbc_ram_1r1w`` or ``pbc_ram_sp`` and simulated with the project's own model, because the
kit ships stubs or models with other ports. A read of the 1R1W address being written returns the
old word, and the single-port macros hold their last read data through a write.

The macros have a typical timing view only. It is used at every corner with a 10% derate, and
every timing figure that rests on it is an estimate. Their signal pins are on the left edge on
M4. The register files have separate ``rclk`` and ``wclk`` pins, and both are clock sinks.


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
assert asynchronously and release on the clock. A counter then holds every level in reset for
``RESET_STRETCH`` (32) cycles. The reset tree is registered, with one flip-flop driving the
``rst_n`` pin of each partition and others driving the top logic, and every branch releases in
the same cycle. Every control flip-flop resets synchronously, because the kit's scan flip-flops
have no asynchronous clear. ``pbc_sync`` is the only exception, and its two flip-flops stay out of
the scan chains. Data flip-flops that are always written before they are read have no reset.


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
They gate large register groups that share one enable, such as the distributor's record queues.
In ``shift`` every gate passes the clock.


Floorplan
---------

The strip is a 5:1 rectangle between the tiler to the north and the L2 slice to the south. From
west to east it holds the distributor region, the four lane sites and the packer site. The lanes
and the packer stand full height above the corridor, and the distributor region takes the full
height of the strip.

Outline
~~~~~~~

A partition is 104 um high, the strip height of 120 um less the 16 um corridor. Its width is
its row area at the starting utilization of 63% plus its macro area, divided by that height. The
plan uses an average placed cell of 0.105 um\ :sup:`2`, the figure at which the planned counts
fill the outline. Trial synthesis gives the real average and fixes the outline.

==================  ================================================  ===========
site                width                                             x (um)
==================  ================================================  ===========
distributor         60 um (record queues, decode, tag map)            0 to 60
lane 0 to 3         (55,000 x 0.105 / 0.63 + 2,210) / 104 = 109 um    62 to 504
packer              (50,000 x 0.105 / 0.63 + 1,485) / 104 = 94 um     506 to 600
gaps                5 x 2 um                                          
==================  ================================================  ===========

The sum is 60 + 4 x 109 + 94 + 10 = 600 um, so the strip is about 600 by 120 um. Its area
of 72,000 um\ :sup:`2` holds 10,326 um\ :sup:`2` of macros and 31,500 um\ :sup:`2` of cells.

The distributor region is the tightest site. Its record queues hold 4 x 16 x 144 = 9,216 bits.
As ``SDFHx1`` flip-flops of 0.365 um\ :sup:`2` they take 3,360 um\ :sup:`2`, which at 63% fills
5,330 um\ :sup:`2` of the region's 7,200 um\ :sup:`2`. The rest of the top logic goes into the
remaining region and the corridor. The region width is the first figure to check at trial
synthesis.

Partitions are separated by plain gaps of 2 um, and no gap may exceed 12 um. No top cells are
placed in the gaps.

Corridor
~~~~~~~~

M7 is vertical on ASAP7, so the top can cross a partition only from north to south. Every
east-west top net therefore runs in the corridor on M4 and M6, with its repeaters and pipeline
registers there. M2 serves the corridor's own cells.

The widest cut carries about 330 nets. A record bus has 74 wires (``tri_valid``, 72 data bits
and ``tri_credit``) and a code bus 76 (``code_valid``, 64 data bits, 7 length bits, 3 kind bits
and ``code_credit``). West of lane 0 the cut holds the four record buses, 296 wires, and between
lanes 1 and 2 it holds two record and two code buses, 300 wires. Scan (16), resets and the clock
bring each cut to about 320 nets, and 330 leaves room for spares.

In 16 um, M4 (48 nm pitch) has 333 tracks and M6 (64 nm pitch) has 250. About three quarters,
440 tracks, are usable after the clock trunk's double-width rule and the pin access of the
corridor's cells. The cut then fills 75% of the usable tracks. A 12 um corridor would give about
330 usable tracks and no margin.

Pins
~~~~

==================  ==================================================================
ports               edge
==================  ==================================================================
clock, reset, scan  west, with ``clk`` at corridor height
``tiler_*``         north, over the distributor region (x 0 to 60), inside the western
                    quarter
``l2_*``            south, below the packer (x 506 to 600), inside the eastern quarter
==================  ==================================================================

The L2 port registers stand in the corridor beside the L2 pins. Every pin of a partition is on
its south edge on M5, facing the corridor. In a lane the record pins are in the western part,
the clock, reset and scan pins in the middle, and the code pins in the eastern part. In the packer
the code pins are in the western part and the write pins in the eastern part, above the L2 pins.

Macro placement
~~~~~~~~~~~~~~~

Macros stand in columns beside the logic that uses them, with their pin edge facing it. Only R0
(pins to the west) and MY (pins to the east) are used. A strip of rows at reduced density is kept
along each pin edge for the hold buffers that the macro pins need.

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
packer     east edge                                      R0           staging 2 and 3 (67.2 um)
=========  =============================================  ===========  ==========================

The probe and insert logic reads and writes all six table macros in one cycle, so it stands
between the first two columns. The history ring and the vertex list serve the later stages in the
eastern part of the lane.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signal routing uses M1 to M6 in the partitions and M1 to M7 at the top. Each partition carries
its own grid of rails on M1 and M2 and straps on M5 and M6, with its supply pins on the M6 straps.
The top joins the partitions through M7 and carries the strip's power straps on M8 and M9.


Clock distribution
------------------

The clock enters at the west edge, and the packer's macros stand up to about 590 um away at the
east end. Insertion delay must not exceed 650 ps from ``clk`` to any flip-flop or macro clock pin,
and skew must not exceed 120 ps. Skew is the spread of propagated arrival over every flip-flop and
macro clock pin of the strip, from extracted parasitics, at SS and at FF, without derates. Both are
measured flat across the two levels.

The trunk runs along the corridor on M6 with a double-width rule and large LVT buffers. Each
branch to a partition clock pin has the same wire length and buffer count where the floorplan
allows, so that the balance holds at both corners. A balance made of buffers on one branch and
wire on another drifts apart at FF. Inside a partition the macro clock pins hang on the register
tree, so that macros are not clocked early.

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
partition's figure. The partition estimate of about 300 ps comes from kit experience with a
55,000-cell partition and is an estimate, because the macro clock pins are timed from the typical
view.

==========================  ======================  ============================================
published figure            planned                 status
==========================  ======================  ============================================
``pbc_lane`` insertion      about 300 ps at SS      to be published after the trial tree on the
                                                    first placed lane
``pbc_packer`` insertion    about 300 ps at SS      to be published after its trial tree
each trunk branch           585 ps less the         to be published with the top tree
                            partition figure
mean register arrival       at most 585 ps at SS    to be published with the top tree
==========================  ======================  ============================================

Port budgets at every level count from the mean clock arrival at that level's registers, not
from the clock port. A port delay counted from the clock port would ignore about 600 ps of
insertion, and a register clocked at 600 ps could not meet the 433 ps that the L2 outputs leave
inside the strip. The neighbours must then clock their interface registers at the strip's
published arrival. The constraints assume 600 ps at SS and 360 ps at FF, each within 30 ps,
until the tree is built.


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
as ``HB1xp67`` (0.058 um\ :sup:`2`) or 354 um\ :sup:`2` as ``BUFx2`` (0.073 um\ :sup:`2`), which
is 4.9% or 6.1% of the lane's planned 5,780 um\ :sup:`2` of cells. Hold buffers must stay under 7%
of cell area, so the delay cells must be allowed in hold repair.


Power and IR drop
-----------------

The static IR drop limit of 3% of the supply on each rail is shared between the levels, since
their drops add. Each partition is allowed 0.75% and the top 2.25%. For IR analysis each 1R1W
macro draws 3 mW and each single-port macro 2 mW, which gives 22 mW a lane, 14 mW in the packer
and 102 mW for the strip. Over 0.072 mm\ :sup:`2` the macros alone draw 1.4 W/mm\ :sup:`2`.

The bump map is not given. The plan assumes a 16 um pad for each rail on a 50 um pitch, with the
two rails staggered, about 12 by 2 pads a rail over the strip. Each pad feeds the M9 straps under
it, and the pad positions are part of the top's sign-off configuration.


Cell mix
--------

At most 32% of cells are SLVT. Flip-flops, clock gates and clock buffers are LVT, and synthesis
mixes LVT, RVT and SLVT in the logic. Hold buffers stay under 7% of cell area at every level.


Throughput
----------

A lane takes one triangle every two cycles, 500 triangles per 1000 cycles while it has input.
Four lanes give 2,000 per 1000 cycles, one tiler beat a cycle. The bench reports the strip figure
as ``triangles_per_kcycle`` and the lane figure as ``lane_triangles_per_kcycle`` from the
sustained workload.

The figure holds only while the tiler keeps ``LANES`` blocks open and sends at most 16
consecutive triangles of one block while others are open. Blocks sent one after another are
compressed at about 500 per 1000 cycles, because one lane works at a time. A block start costs no
lane slot, because the start rides in the record of the block's first triangle and configuration
records go to a lane only after a change. With a separate start record, a block of 250 triangles
would take 502 cycles, which gives 498 per 1000 cycles.


Sizes and margins
-----------------

==========================  ==============================================================  ========
item                        derivation                                                      figure
==========================  ==============================================================  ========
record bus                  144-bit record in two 72-bit beats, one record every two        72 bits
                            cycles, so the bus is fully used at the lane rate
distributor queue           a run of 16 triangles arrives in 8 cycles while the lane is     16
                            busy with earlier ones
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
tiler input inside          833 - 330 - 25, from pin to register                            478 ps
L2 output inside            833 - 375 - 25, from register to pin                            433 ps
corridor                    330 nets against 440 usable M4 and M6 tracks                    16 um
==========================  ==============================================================  ========

The write credits leave the smallest margin. If the workload exceeds about one new vertex a
triangle, the packer's writes and not the lanes set the strip rate.
