pbc_lane, repair, routing and GDS
=================================

The lane was taken from its trial clock tree (``pbc_lane_cts_1.rst``) through repair, global
and detailed routing, fill and the GDS merge by ``make gds-pbc_lane``, with the stage scripts
``flow/repair.tcl``, ``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/final.tcl`` and the
settings in ``flow/route_settings.mk``. Each stage loads SS and FF in one session. The final
DEF, database, netlist, SPEF and GDS are in ``build/pbc_lane/final/``.

.. image:: pbc_lane_route_1.png

Timing by stage
---------------

Slack is in ps, from the stage's own session. Up to global routing it is from estimated
wires, and after detailed routing from extracted ones.

=========================  =========  ==========  =========  =========  ==========
stage                      SS setup   SS hold     FF setup   FF hold    FF hold TNS
=========================  =========  ==========  =========  =========  ==========
after the tree             +7.6       -29.0       +86.6      -29.0      -5,286.8
setup and hold repair      +0.2       +21.3       +73.7      +3.3       0
global route               -1.6       +20.6       +74.6      +2.4       0
after repair on the route  -1.6       +21.9       +74.6      +2.4       0
detailed route, extracted  +5.1       +22.4       +75.1      +6.0       0
sign-off                   +9.4       +21.7       +76.8      +4.3       0
=========================  =========  ==========  =========  =========  ==========

The figures after the tree differ from the trial's (-4.0 ps of setup at SS) because the port
budgets now count from the register nearest the mean arrival at both corners at once. The
-1.6 ps at global routing is one path between registers (``s2_edge_swap[0]`` to
``u_edge.s3_match[0]``), whose repair was taken back::

    [INFO RSZ-9930] The repair is taken back (WNS -8.466, TNS -77.4, area +0.1%): timed in full, it ended worse than it began.

It met after detailed routing, so the repair round on extracted wires (``eco.tcl``) found no
miss and left the layout as routed.

Hold cells
----------

Hold at FF missed on 1,338 endpoints after the tree, most of them ports (their minimum delay of
0 counts from the mean arrival) and the write data pins of the register files. The platform
bars every ``*xp*`` cell, the HB delay cells among them. For the repair stage alone they were
freed (``REPAIR_FREE_CELLS``) and the buffers barred (``HOLD_REPAIR_DONT_USE``), so that
hold repair takes the delay cells. Both ways were run from the same tree:

==============================  ===================  ===================
repair stage                    buffers              HB delay cells
==============================  ===================  ===================
cells added                     2,094                2,384
area (um2)                      161.58               148.76
share of the cell area          3.74%                3.45%
SS setup after repair (ps)      +0.1                 +0.2
FF hold after repair (ps)       +4.4                 +3.3
==============================  ===================  ===================

The buffers were mostly BUFx2 in RVT. The routed lane has 3,097 hold cells of 191.73 um2,
4.40% of its 4,355.75 um2 of cells, against the limit of 7%. The repair on the global routes
added 692 of them.

Routing
-------

Global routing on M2 to M6, with the clock on M4 to M6 and a 0.25 adjustment, began with 9,141
tracks of overflow on 3,340 gcell edges and ended without overflow::

    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (20.5, 57.0) (22.8, 59.3) um: 114% of what detailed routing can fill; 2.6% of the die is above 100%.

Fill goes in before detailed routing, so that no decap cell lands on a finished wire. Each
threshold's rows need fillers of their own threshold (``No fillers found for SLVTN``
otherwise).

The first detailed route left 337 violations, every one of them at the west-facing pins of
``u_vertex.g_copy[1]`` (a ``fakeregfile_128x64`` in R0 at x = 37.584 um)::

    Violations left: 178 Metal Spacing on M4, 78 Short on M4, 51 Lef58EolKeepOut on M4, ...
      26 at ( 37.57 87.89 ) - ( 37.68 89.21 ): pins or wires hemmed in by obstructions or supply wires

The mirrored copy at the west edge, with its pins to the east, routed clean. The macro's M4
supply bars start 48 nm inside its edge, and in R0 an M5 track falls on the pins, so a via
there reaches too near the bars. Moved 16 or 32 nm east, the macro routed with no violation.
The repair stage moves every R0 ``fakeregfile_128x64`` 32 nm east (``PIN_SHIFT``), which leaves
no M5 track over its pins. A second route of the faulty layout with another seed left the same
337, and one from the global routes with wires off the tracks left 333.

=================================  ==============  ==============
figure                             before shift    after shift
=================================  ==============  ==============
router violations                  337             0
wire length (um)                   194,756         194,687
=================================  ==============  ==============

Sign-off
--------

``signoff run signoff/pbc_lane.toml --only slack,electrical,routing,placement,macros,grid``
passed all six groups in 84 s, and the whole run then passed 26 checks in 8.5 minutes. It
failed two:

- ``ir``: 1.51% drop on VDD and 1.41% on VSS against the 0.75% limit, both at
  ``u_edge.g_bank[0].g_copy[1]`` (5.5, 39.8 um). Of the 76.1 mW, 68.4 mW is the macros' own
  power from the limits file. The grid (M5 and M6 straps at 5.4 um) is unchanged from the
  floorplan.
- ``record``: ``runs/signoff.csv`` has no row for the lane yet.

======================  ============
figure                  value
======================  ============
setup slack SS (ps)     +9.4
hold slack FF (ps)      +4.3
hold slack TT (ps)      +11.4
cell area (um2)         4,355.7
wire length (um)        194,687
power (mW)              76.1
======================  ============

Run times
---------

On 4 threads the whole chain from the tree to the GDS took 51 s, of which detailed routing took
10 s. The six sign-off groups took 84 s and the whole sign-off 8.5 minutes.

Open
----

The IR drop is twice the limit at the register files. The 32 nm shift of the register file is
made in the repair stage, and belongs in the floorplan, which still places the macro at its
old x. The partition's views for the top are still those of the placement.
