Balalaika-PBC integration notes
===============================

Balalaika-PBC is one hardened strip of the geometry front end, placed between the tiler to the
north and the L2 slice to the south. It takes the tiler's triangle stream, compresses each
primitive block and writes it to the parameter buffer through the L2 slice. The GPU carries two
strips, one for each geometry front end, and each is integrated as described here. Port lists,
protocols and reset behaviour are given in the Balalaika-PBC interface, and the formats in the
Balalaika-PBC specification.


Outline and pins
----------------

The strip is a 5:1 rectangle. At five lanes it is about 693 by 138 um, derived from synthesis
at 63% starting utilization. The outline and the pin spans are targets until the five-lane
layout is built.

=================================  =======  ============================================
ports                              edge     span (target)
=================================  =======  ============================================
clock, reset and scan (19 pins)    west     ``clk`` at corridor height, the lowest 16 um
``tiler_*`` (258 pins)             north    x 1 to 139 um, inside the western quarter
``l2_*`` (293 pins)                south    x 566 to 692 um, inside the eastern quarter
=================================  =======  ============================================

Signals route on M1 to M7 inside the strip. Power straps are on M8 and M9. The bump map is not
given, so the strip assumes a 16 um pad for each rail on a 50 um pitch, with the rails staggered
and each pad feeding the M9 straps under it. The chip's bump map must provide pads at least this
dense over the strip, or the strip's IR analysis must be rerun with the real positions.


Clock
-----

``clk`` is the only clock, at 1.2 GHz (833 ps) in functional mode and 100 MHz in scan shift, on
the same port. It is the command clock of the LPDDR5X-9600 channels behind the parameter buffer,
so the L2 port needs no clock crossing.

The strip's port budgets (330 ps outside for the tiler interface, 375 ps for the L2 interface,
minimum 0 in both directions) count from the mean clock arrival at the strip's own registers, not
from the ``clk`` pin. The tiler's and the L2 slice's interface registers must therefore be clocked
at the strip's published arrival. Any difference comes off the outside budget of that interface.

=========================================  =====================  ==============================
figure                                     planned                published (flat run
                                                                  ``flat_2``)
=========================================  =====================  ==============================
mean register arrival at SS                585 to 600 ps          599 ps
mean register arrival at FF                about 360 ps           390 ps
tolerance for a neighbour's registers      30 ps                  30 ps
insertion to any sink                      at most 650 ps         632.4 ps at SS
skew over every sink of the strip          at most 120 ps         61.8 ps at SS, 64.0 ps at FF
=========================================  =====================  ==============================

The arrival is the mean over every flip-flop and macro clock pin of the routed strip, without
derates. It will be published again once the top's clock tree is rebuilt with a trunk of its
own, which is meant to bring it nearer the plan.


Reset
-----

``rst_n`` is active low and asserted asynchronously. It must be held low for at least one cycle
of ``clk``, with the clock running. Its release is timed as a path of one cycle from the pin to
the synchronizer. The strip holds itself in reset for 32 cycles after its synchronizer releases, so
``tiler_ready`` and ``l2_ready`` rise no earlier than 34 cycles after ``rst_n`` rises. A reset
loses every open block and every outstanding L2 credit, and the tiler must start its blocks again.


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

``LANES`` is 5. It was planned at 4, with 2 to 5 accepted after trial synthesis, and five lanes
bring the strip nearest its planned size. It is now fixed. The tiler's limit of open blocks is
set to the same value, one block on each lane, each under a 3-bit tag. A start that would open
more than ``LANES`` blocks closes the least recently used one. That block's header is flagged,
the tag's later triangles are dropped until it starts again, and the strip does not stall.

The strip compresses 2,000 triangles per 1000 cycles, one tiler beat a cycle, while the tiler
keeps at least four blocks open and sends at most 16 consecutive triangles of one block while
others are open. Each lane that holds an open block then runs at 500 per 1000 cycles. Four lanes
at that rate take the whole tiler rate, so a fifth open block adds none. Blocks sent one after
another are compressed at about 500 per 1000 cycles. A lane's code bus also bounds
literal-heavy blocks, and a block of separate quads runs at about 0.47 triangles a cycle at best
on its lane. These rates are targets until the sustained workload run reports them.


Hand-off views
--------------

Each level is built by ``make`` from a clean checkout into ``build/<level>/``, where ``<level>``
is ``pbc_lane``, ``pbc_packer`` or ``pbc``.

======================  ===================  ==================================================
view                    make target          file
======================  ===================  ==================================================
netlist                 ``synth-<level>``    ``build/<level>/synth/<level>.v``
abstract (LEF)          ``views-<level>``    ``build/<level>/views/<level>.lef``
timing model (Liberty)  ``views-<level>``    ``build/<level>/views/<level>_<corner>.lib`` for
                                             SS, TT and FF
constraints (SDC)       none                 ``constraints/``, one file for each level and mode
GDS, SPEF               not built yet        the routing stage is not in the flow yet
======================  ===================  ==================================================

The abstract and timing views are written today for the partitions only, from placement with
estimated parasitics and a planned clock latency of 300 ps. The strip's own abstract and timing
model, its GDS and SPEF, and the flat clock and hold reports come with the routing and sign-off
stages.


Estimates
---------

The SRAM macros have a typical timing view only, and it is used at every corner with a 10% derate.
Every figure that rests on it is an estimate: macro access paths, hold at the macro pins, the
partitions' clock insertion and therefore the strip's published clock arrival. The IR analysis
rests on assumed macro powers (3 mW for each 1R1W macro and 2 mW for each single-port macro) and
the assumed pads. Every other figure in these notes, the five-lane outline included, is a target
until the run table reports it.
