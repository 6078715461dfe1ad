pbc, five-lane placement and global route
=========================================

The top was floorplanned, placed and globally routed at five lanes with the views of the
five-lane partitions. The run that is kept (row top-2) was built from a clean checkout of
d29ea1b, RTL and flow together. The trials before it used the RTL of 57d25ec, which gives the
same packer and a top and lane within 1% of the same cell area, with the flow settings named in
each row below. Timing is at SS with scan flops and ideal clocks, as in the first top run.

.. image:: pbc_place_2.png

Outline
-------

=================  ==================  ===================================
site               x (um)              size (um)
=================  ==================  ===================================
distributor        1.08 to 138.40      137.32 x 137.08 of rows, 62.9% full
``g_lane[0]``      140.400 to 224.640  84.240 x 121.24
``g_lane[1]``      226.800 to 311.040  84.240 x 121.24
``g_lane[2]``      313.200 to 397.440  84.240 x 121.24
``g_lane[3]``      399.600 to 483.840  84.240 x 121.24
``g_lane[4]``      486.000 to 570.240  84.240 x 121.24
``u_packer``       572.400 to 699.408  127.008 x 121.24
corridor           y 1.08 to 16        16.1% full
=================  ==================  ===================================

The strip is 699.408 by 139.24 um, 5.02 to 1. The reset synchronizer stands in the corridor at
x 370.

Corridor overflow
-----------------

The first five-lane route, with a 16 um corridor and the packer's code pins at 0.3 of its
width, ended with 642 tracks of overflow on 410 gcells (M2 193, M4 267, M6 182), against 133
at four lanes. All but 15 of those tracks lay in the corridor between x 560 and 620, below
the packer's code pins, which then stood from x 587 to 623.

.. image:: pbc_place_2_congestion_first.png

The nets through the overflowing gcells near x 585 were counted by what they connect. The
packer's code inputs made up half of the load, the L2 port's own nets most of the rest::

    2946 packer:code_data
    1824 logic-only
     854 l2
     376 packer:code_len
     244 packer:wr_data wstage

Two causes follow. First, the code buses ran on in the corridor over the L2 port, which fills
the corridor below the packer, before they reached their pins. Second, the L2 port and the
write stage place as about 1,340 um\ :sup:`2` of cells. A 16 um corridor leaves 1,613
um\ :sup:`2` of rows below the packer, 83% at that load against the 0.85 placement density,
and the port spread west under lane 4, so the cut at the packer carried 498 to 522 nets where
the other cuts carried about 400.

The code pins now start at the packer's west edge, so that each code wire climbs into the
packer as soon as it reaches it. The corridor is 18 um deep, which leaves 1,862 um\ :sup:`2`
below the packer (72%) and keeps the L2 port there. The partition height was taken down by
the same 2 um to hold the strip at 5:1.

=========================  ========  ==========  =================  =====  ========  ========
run                        corridor  code pins   overflow           total  packer    setup WNS
                           (um)                  M2 / M4 / M6              cut nets  (ps)
=========================  ========  ==========  =================  =====  ========  ========
first, 57d25ec             16        0.3 width   193 / 267 / 182    642    522       -8.7
trial                      16        west edge   11 / 13 / 12       36     498       -2.8
trial, 3-track pitch       16        west edge   20 / 23 / 12       57     540       -39.5
trial                      20        0.3 width   13 / 21 / 8        59     405       +10.5
trial                      18        west edge   2 / 1 / 0          3      410       +2.3
trial                      20        west edge   1 / 3 / 3          9      403       -10.8
kept, d29ea1b (top-2)      18        west edge   1 / 2 / 1          4      408       +16.5
=========================  ========  ==========  =================  =====  ========  ========

The totals count every layer, so some rows hold a few tracks on M3, M5 or M7. The pins alone
took the overflow from 642 to 36, and the deeper corridor alone to 59, which moved the load to
the distributor's edge (612 nets at the first cut). A wider pin pitch made it worse, because
the pins then reached further over the L2 port. A 20 um corridor gave nothing over 18 um.

The kept run reports::

      cut_x_um   nets     M2     M4     M6    M2_tracks    M4_tracks    M6_tracks
       139.400    452    148    196    129      466/410      375/375      281/263
       225.720    401    145    152    105      466/410      375/375      281/263
       398.520    402    148    162    105      466/410      375/375      281/263
       571.320    408    153    169    112      466/410      375/375      281/263

    M2              645158        155731           24.14%             1 /  0 /  1
    M4              808666        316802           39.18%             2 /  0 /  2
    M6              524399        219829           41.92%             1 /  0 /  1
    Total          5372620       1154661           21.49%             4 /  0 /  4

.. image:: pbc_place_2_congestion.png

The four tracks left are on one gcell at (139.7, 17.7) um, at the top of the corridor where
it meets the distributor region. The first cut now carries the most nets (452), because some
distributor cells stand in the corridor east of the region.

Timing
------

=====================  ============  ============
figure                 placement     global route
=====================  ============  ============
setup WNS (ps)         31.5          16.5
setup TNS (ps)         0.0           0.0
hold WNS (ps)          -43.4         -43.6
placed cells           56,839
top cell area (um2)    13,891
SLVT share             2.9%
=====================  ============  ============

The worst setup path after global route runs from ``rst_n`` to the reset synchronizer's second
stage. The top's placed count is under its ceiling of 60,000 cells.

Later top RTL
-------------

The top RTL changed after d29ea1b (094a72b and ccf8d8c). Rebuilt at 5d05c54 (row top-3), the
top has 51,386 cells after synthesis and 58,344 placed, 97% of its ceiling of 60,000. The
strip grows to 701.568 um (5.04 to 1). Setup after global route has +18.8 ps, and the overflow
is 25 tracks (M2 9, M4 14, M6 2) in two local spots, neither on the corridor's east-west
nets. At the corner of the distributor region and lane 0 (x 130 to 150, y 10 to 20) the nets
are the distributor's own and the record buses leaving the region, and the first cut carries
469 nets. Beside the L2 pins (x 650 to 660, y 0 to 10) they are the L2 port's own nets and
its output pins. A trial with the corridor's placement density at 20% instead of 30% took the
first cut to 380 nets but gave 26 tracks, 11 of them on M7 in the distributor region, and
missed setup by 10.7 ps, so the setting was kept.

With the top RTL of 43e4bc1 the committed flow gave 15 tracks (10 at the corner, 3 beside the
L2 pins). A trial with the packer's write pins, and so the L2 pins, three tracks apart instead
of two gave 6, none beside the L2 pins. In that trial the worst setup path, ``rst_n`` to the
synchronizer, went from +25.6 to -9.1 ps after global route, which the write pins do not
touch. One run each does not separate that from placement noise, so the wider pitch is not
taken yet.

Open
----

- The overflow with the later top RTL above is not yet cleared.
- Detailed routing, the clock tree and hold repair were not run. Whether the router reaches the
  partitions' south-edge pins through their M5 obstruction is untested.
- The trials ran with settings that were not committed, and their timing is one run each, so
  the spread of a few ps between them is not significant.
- The overflow picture is drawn from the router's report. It shows where gcells overflow, not
  the use of each layer.
