pbc, first placement and global route
=====================================

The top was floorplanned, placed and globally routed with the partitions as blocks from their
placed views. The RTL is 6bb620a, the flow 7fab41e, and the views of ``pbc_lane`` and
``pbc_packer`` are those of the partition runs at c0013f6 (rows lane-2 and packer-4). Timing is
at SS with scan flops, 5% OCV, 25 ps setup uncertainty and ideal clocks at the planned
insertion of 600 ps, 5% early and late. The run set the strip outline, the corridor's
placement density and the position of the reset synchronizer.

.. image:: pbc_place_1.png

Outline
-------

Synthesis of the top gave 28,407 cells. After the scan swap they cover 6,985 um\ :sup:`2`, of
which 1,287 um\ :sup:`2` are the corridor stages and the L2 port, which stand in the corridor.
The other 5,698 um\ :sup:`2` fill the distributor region at 63% over the core height of
117.84 um, which makes the region 76.84 um wide. The plan expected 60 um; the region is wider
because the top's flops are 15,000 rather than the planned record queues alone.

=================  ==================  ===================================
site               x (um)              size (um)
=================  ==================  ===================================
distributor        1.08 to 77.92       76.84 x 117.84 of rows, 62.9% full
``g_lane[0]``      79.920 to 177.120   97.200 x 104
``g_lane[1]``      179.280 to 276.480  97.200 x 104
``g_lane[2]``      278.640 to 375.840  97.200 x 104
``g_lane[3]``      378.000 to 475.200  97.200 x 104
``u_packer``       477.360 to 597.456  120.096 x 104
corridor           77.92 to 596.38     y 1.08 to 14 of rows, 19.2% full
=================  ==================  ===================================

The gaps are 2 um west of lane 0 and 2.16 um between partitions, where the positions snap to
the 0.432 um grid of rows and M5 tracks. The strip is 597.456 by 120 um, 4.98 to 1. The reset
synchronizer stands in the corridor at x 305, midway between the tiler pins and the L2 pins.

Corridor
--------

The route report counts the nets whose global route guides cross each gap below the
partitions. The free tracks are those of the 16 um corridor that no supply strap covers at the
cut.

==============================  ====  ====  ====  ====
cut                             nets  M2    M4    M6
==============================  ====  ====  ====  ====
west of lane 0 (x 78.9)         308   108   131   85
lanes 0 and 1 (x 178.2)         334   128   133   88
lanes 1 and 2 (x 277.6)         328   145   118   87
lanes 2 and 3 (x 376.9)         403   159   175   101
lane 3 and packer (x 476.3)     490   186   207   134
free tracks at every cut              366   334   232
==============================  ====  ====  ====  ====

Between the lanes the cut carries 308 to 334 nets, as the plan expected (about 330). The
widest cut is at the packer, where the four code buses meet the 542 named cells of the L2 port
(of 2,641) that do not fit below the packer. M4 and M6 together have 566 free tracks there, or 425 at the
router's 25% derate.

Timing and congestion
---------------------

=====================  ============  ============
figure                 placement     global route
=====================  ============  ============
setup WNS (ps)         55.6          15.8
setup TNS (ps)         0.0           0.0
hold WNS (ps)          -43.4         -43.7
placed cells           34,319
top cell area (um2)    7,528
SLVT share             3.8%
=====================  ============  ============

The worst path after global route runs inside the L2 port, from its credit counter to an
output register. Hold is not repaired before the clock tree. Its worst paths are the tiler
inputs, where the ideal clock's 5% spread without common-path credit costs 60 ps.

The router ends with 133 tracks of overflow on 132 gcell edges, all over its 25% derate
and none over the real tracks::

    M2              415046        127074           30.62%             1 /  0 / 35
    M4              491797        207812           42.26%             2 /  0 / 79
    M6              315076        137331           43.59%             1 /  0 / 19
    [INFO GRT-9011] Tightest area (493.6, 2.3) (495.9, 4.6) um: 103% of what detailed routing can fill

All of it lies in the corridor between x 480 and 560, below the packer's code pins and the L2
port. M3, M5 and M7 have none.

.. image:: pbc_place_1_congestion.png

The congestion picture is drawn from the picture tool's own global route of the same placed
DEF and layer settings, which reads no overflow. The partitions show as full because their
abstracts block M1 to M6.

Decisions
---------

With a stand-in lane of the planned width, the first placement put 3,800 distributor flops in
the corridor, whose own stages and L2 port have 3,524. A partial blockage at 30% over the
corridor west of the packer during global placement leaves about 1,500 there (5,032 corridor
flops in this run). The blockage is removed before legalization, because the detailed placer
counts the taps under it as cells outside the rows.

The synchronizer output closes ``tiler_ready`` and the L2 outputs at once in reset. Left to the
placer (with the stand-in lane), the synchronizer made ``l2_ready`` miss setup by 185 ps at the
far end of the strip. Midway between the two pin groups, ``l2_ready`` has 66 ps and
``tiler_ready`` 72 ps after global route.

The L2 port holds eight write entries of 292 bits, 2,632 flops or 960 um\ :sup:`2` before its
logic, against 1,520 um\ :sup:`2` of corridor rows below the packer. At the default placement
density it spread west under lane 3. The top's placement density was raised for that:

==============================  ================  ==============  ==============
placement density               0.75              0.85            0.90
==============================  ================  ==============  ==============
setup WNS, placement (ps)       42.8              55.6            7.2
setup WNS, global route (ps)    36.7              15.8            7.0
overflow M2 / M4 / M6           129 / 175 / 82    35 / 79 / 19    18 / 37 / 11
nets at the widest cut          509               490             464
==============================  ================  ==============  ==============

0.85 is kept, because at 0.90 the distributor's own paths (``size_q`` to ``ptr_fit_q``) lose
48 ps of slack.

Checks
------

``scripts/check_floorplan.py`` passes on all three levels (89 checks). A copy of the top's DEF
with a tiler pin moved to the south edge, a flop moved into a gap and one scan input cut, and a
packer DEF with a macro turned to S, failed seven checks, as expected.

The early sign-off run on the placed DEF gives SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passed::

    PASS  placement    2 of 2 items passed, 4 s
            note: only taps were judged, by the rows and by the 34319 of 34319 cells that lie on one
    PASS  constrained  19 of 19 items passed, 105 s
    PASS  sdc          22 of 22 items passed, 105 s

Open
----

- Detailed routing, the clock tree, hold repair and the IR drop of the top grid were not run.
- The top flops are dealt evenly to the eight chains, so chains 0 to 3 (two lanes and the
  packer) hold about 7,400 flops and chains 4 to 7 about 4,700.
- Synthesis of the top misses by 87.6 ps in the distributor (``occ_q`` to ``order_q``);
  placement repair closed it.
- The overflow at the packer stays. Wider spacing of the packer's code pins, or a deeper
  corridor, would spread it.
