Top: why release 2.0's clock tree came out a level deeper than release 1.1's
============================================================================

Release 2.0's top tree (clean build of ``2a79c3b``, run record ``signoff_7``) has eight buffers
from ``clk`` to every partition clock pin, where release 1.1's has six, and the lane's own tree
went from path depth 5-6 to 5-7. No input of the tree step explains the extra level. The
tree builder's depth changes by a level, both ways, when one register of 29,330 is taken off
``clk`` or the partitions' views of the other release are read, on either release's placement.
Release 1.1's six levels and release 2.0's eight are two outcomes of that spread. What does follow
release 2.0 is its top placement: on it the tree usually clocks the top's registers about 40 ps
later, and the partition pins follow them. Which feature of that placement does this was not
found.

Builds compared
---------------

- Release 2.0: the clean build of ``2a79c3b`` from run record ``signoff_7``.
- Release 1.1: an older build whose stage stamps (``inputs.sha``) were compared with ``git show
  COMMIT:PATH | sha256sum`` for the 80 commits before ``26fc1f4``. Every stage, the ECO stages of
  ``pbc_eco`` included, matches every commit from ``030d066`` to ``2ef371c`` and no commit
  outside that range. Every stamped file is the same in all of them, ``e1940cb`` included. The
  settings in the stamps are ``e1940cb``'s (two ``BUFx4`` root delay buffers and a ``BUFx16f``
  on each macro pin in the lane). The stamps of the top's and the lane's tree stages also match
  ``d21cf98``, because release 1.1 changed the top only by its ECO after routing, so release 1.0
  had the same trees. No rebuild was needed.

Both builds ran the same layout tool version. The tree figures below were read by
``flow/cts_levels.tcl`` from each build's ``cts/cts.odb`` at SS, on placement estimates with clock
wires on M5 and no derates, the same way as the top's ``branches.txt``. It was run from a
checkout of the commit that built the layout, with the layout tool of ``tools/tools.mk``:

::

  BUILT=build/pbc/cts/cts.odb SDC=constraints/pbc.sdc REPORT=levels.txt \
    LEFS='<platform LEFs> <partition LEFs>' LIBS_SS='<SS libraries> <partition SS views>' \
    SET_RC_TCL=... CLOCK_LATENCY_PS=600 LATENCY_SPREAD=0.05 CTS_CLOCK_LAYER=M5 \
    $LAYOUT -no_init -no_splash -exit flow/cts_levels.tcl

Inputs of the tree step
-----------------------

================================================  ==================  ==================
input of the top's tree                           release 1.1         release 2.0
================================================  ==================  ==================
tree scripts and the scripts they source          same hashes         same hashes
settings and builder options                      identical           identical
ideal latency in the SDC before the tree          600 ps, 5% spread   600 ps, 5% spread
sinks on ``clk`` (builder's count)                29,329              29,330
top registers, behind 250 RTL gates or none       29,323              29,324
``clk`` port, partition clock pins                same places         same places
lane ``clk``, max_clock_tree_path at SS (rise)    256.44-300.66 ps    257.68-301.88 ps
packer ``clk``, max_clock_tree_path at SS (rise)  252.52-298.59 ps    249.17-295.35 ps
lane / packer ``clk`` pin capacitance, SS         7.18 / 1.45 fF      7.32 / 2.20 fF
================================================  ==================  ==================

The stamps of the two tree stages differ only in the placement, the partitions' timing views and
``constraints/pbc_packer_ports.tcl``, which the top's constraints do not read. The one extra sink
is ``u_reset.open_q``, placed at (359.4, 13.0) um in the corridor. It is release 1.1's reset port
stage, now part of the RTL. The remaining register names agree, and so do the 250 clock gates with
their register counts. By 50 um columns the top's registers lie where they did: 25,771 against
25,827 left of the partitions, 567 against 507 in the corridor and 2,985 against 2,990 at the L2
port. No macro gate cell is a sink of the top. The partitions' clock-pin insertion differs by at
most 3.4 ps.

The builder's log gives no buffer distance, wire unit or insertion delay, since none is set. Its
summary of each run:

=================================================  ==================  ==================
tree builder's summary                             release 1.1         release 2.0
=================================================  ==================  ==================
sinks                                              29,329              29,330
reserve kept back for routing, against 40 ps skew  54 ps               61 ps
leaf buffers                                       960                 1,002
deepest level                                      14                  16
path depth                                         6 to 14             8 to 16
latency                                            308.0 to 587.7 ps   337.0 to 627.3 ps
largest slew at a register                         46.1 ps             46.0 ps
clock wire                                         100,193 um          99,820 um
=================================================  ==================  ==================

Both runs aim the leaves at a slew of 37.5 ps and at most 50 pins.

The top's trees, level by level
-------------------------------

Level 1 is the cell that ``clk`` drives, and RTL clock gates count as a level. Wire is the span
of a level's output nets (mean), and slew and arrival are at the cells' inputs (mean). Sinks are
those driven directly by that level, and clusters are the cells that drive them.

=====  ===================  ======  ======  =====  =====  ========  ===================  ======  ======  =====  =====  ========
level  1.1 cells            sinks   wire    load   slew   arrival   2.0 cells            sinks   wire    load   slew   arrival
=====  ===================  ======  ======  =====  =====  ========  ===================  ======  ======  =====  =====  ========
1      1 BUFx24                     141 um  25.0   46.2   20.2      1 BUFx24                     118 um  20.2   19.6   7.4
2      1 BUFx16f                    129     23.1   73.5   78.8      1 BUFx12                     107     18.5   51.6   51.6
3      1 BUFx16f                    154     29.3   66.6   134.5     1 BUFx12                     106     19.3   51.2   104.9
4      2                            161     28.0   46.9   183.3     1 BUFx24                     149     28.4   54.4   159.2
5      3                            85      19.2   56.9   235.8     2                            93      17.3   41.9   209.0
6      10                   6 pins  16      7.0    35.9   284.3     3                            61      11.3   31.2   248.6
7      4                            1       1.5    11.6   318.3     4                            84      17.2   24.3   283.8
8      4                            3       1.6    10.3   340.3     9                    6 pins  3       5.3    36.2   324.7
9      4                            38      8.1    10.3   361.9     3                            39      8.3    12.5   360.0
10     4                            153     36.8   21.2   390.9     4                            68      18.1   36.8   395.7
11     23                           17      19.7   47.4   434.3     15                           23      18.6   50.1   456.8
12     10 + 173 gates               7       3.4    29.0   473.9     16 + 88 gates                11      5.7    33.8   510.1
13     205 + 1 gate                 62      18.6   22.4   500.2     118 + 77 gates               37      11.9   30.2   530.8
14     926 + 76 gates       29,323  41      27.5   26.4   534.0     571 + 83 gates       14,703  41      23.4   24.5   572.1
15                                                                  386 + 1 gate         10,944  49      29.1   24.8   574.6
16                                                                  102 + 1 gate         3,677   26      27.3   27.6   577.1
=====  ===================  ======  ======  =====  =====  ========  ===================  ======  ======  =====  =====  ========

Load is in fF, slew and arrival in ps. The leaf levels have these clusters: release 1.1 has 1,002
at level 14 (mean diameter 41.4 um, largest 75.9, fanout 29.3 on average). Release 2.0 has 560,
366 and 103 at levels 14 to 16 (mean diameters 38.3, 48.3 and 26.0 um, fanouts 23.1, 28.5 and
35.7).

================================  =======================  =======================
sinks at SS, no derates           release 1.1              release 2.0
================================  =======================  =======================
partition pins, depth             6                        8
partition pins, arrival           308.0 to 325.0 ps        337.0 to 358.7 ps
top registers, depth              14                       14 to 16
top registers, arrival (mean)     563.8 to 587.7 (574.5)   605.6 to 627.3 (617.1)
RTL gates, input arrival (mean)   about 474 ps             about 515 ps
================================  =======================  =======================

Both trees run the trunk from ``clk`` at the strip's west end to the middle of the partitions
(294 um in release 1.1, 328 um in 2.0) and then back west to the distributor, where 25,800 of
the top's registers lie. Release 1.1 covers the first stretch with 20 ps of port wire and two long
stages, with slews up to 73.5 ps. Release 2.0 takes three shorter stages (a ``BUFx24`` and two
``BUFx12``) and reaches the middle a level deeper and 25 ps later. Below that the branches differ
in detail. Release 1.1 pads its distributor branch with three buffers in a row that drive 1 to 4
um each, where release 2.0 has longer wires. The same 250 gates hang deeper in release 2.0: 76 of
the distributor queue gates (143 registers each) moved from level 12 to 13, and the nine
``u_l2_port`` gates (290 registers each) from 12 to 14. At the gates' inputs the tree is already
41 ps later. The partition pins follow, because the builder holds each pin at the registers'
arrival less the partition's insertion.

Branch to ``g_lane[0]``, stage by stage:

=====  =============  ======  =====  ======  ========  =============  ======  =====  ======  ========
stage  1.1 cell       wire    load   slew    arrival   2.0 cell       wire    load   slew    arrival
=====  =============  ======  =====  ======  ========  =============  ======  =====  ======  ========
1      BUFx24         141 um  25.0   46.2    20.2      BUFx24         118 um  20.2   19.6    7.4
2      BUFx16f        129     23.1   73.5    78.8      BUFx12         108     18.5   51.6    51.6
3      BUFx16f        154     29.3   66.6    134.5     BUFx12         106     19.3   51.2    104.9
4      BUFx24         135     22.4   38.7    179.4     BUFx24         149     28.4   54.4    159.2
5      BUFx12         128     27.9   62.1    232.6     BUFx24         98      18.0   37.0    206.7
6      BUFx16f        4       7.8    51.6    289.7     BUFx12         46      9.7     28.5   247.5
7                                                      BUFx12         147     27.9   20.4    281.1
8                                                      BUFx16f        3       7.8    45.1    324.5
pin                                          321.1                                           354.7
=====  =============  ======  =====  ======  ========  =============  ======  =====  ======  ========

The lane's own trees
--------------------

From the lane's ``clk`` pin (driven by the constraints' ``BUFx2``), each build's own
``pbc_lane/cts/cts.odb``. The root delay buffers (two in release 1.1, one in 2.0) count as
levels here. The builder's own levels begin at the ``BUFx12`` root.

=====  ===========================  =====  ======  ========  ===========================  =====  ======  ========
level  1.1 cells                    sinks  wire    arrival   2.0 cells                    sinks  wire    arrival
=====  ===========================  =====  ======  ========  ===========================  =====  ======  ========
1      BUFx4 (delay)                       1 um    31.6      BUFx4 (delay)                       1 um    32.4
2      BUFx4 (delay)                       1       70.7      BUFx12 (root)                       65      72.8
3      BUFx12 (root)                       108     97.1      2 BUFx12                            67      106.3
4      6 BUFx12                            43      140.9     5 BUFx12                            56      144.2
5      10 + 12 gates                       16      184.7     12 + 14 gates                       25      187.8
6      36 + 15 gates                       44      215.8     47 + 46 gates                201    29      228.3
7      155 + 291 gates              4,881  13      259.2     138 + 274 gates              4,656  14      263.1
8      32 BUFx12                    806    17      262.1     35 BUFx12                    831    16      267.1
=====  ===========================  =====  ======  ========  ===========================  =====  ======  ========

The lane's registers arrive at 287.4 to 313.6 ps (mean 295.7) in release 1.1 and 281.0 to
318.7 ps (mean 297.6) in release 2.0. Release 1.1's macro pins come at level 7, behind the
``BUFx16f`` per pin. Release 2.0's 14 macro gates are at level 6. From the root's input the
builder's tree takes 198.6 ps in release 1.1 and 224.8 ps in 2.0, and the root delay buffer
that release 2.0 dropped makes up most of the difference. The lane's RTL and tree script changed
in release 2.0 (register and macro clock gates), so its inputs are not the same as release
1.1's.

Experiments
-----------

The top's tree step (``flow/top/cts.tcl`` with the flow's settings, 4 threads) was run again on
copies of each release's placement. Each run changed one input: one register's clock pin taken off
``clk``, or the other release's partition views. The unchanged runs gave the build's own figures
to the tenth of a ps, so the step is deterministic. Figures are the builder's and
``cts_levels.tcl``'s, at SS without derates.

=============================================  =====  ==================  ===========  =========
run on release 1.1's placement                 pins   pin arrival, ps     reg. depth   reg. mean
=============================================  =====  ==================  ===========  =========
as built                                       6      308.0 to 325.0      14           574.5
release 2.0's partition views                  7      317.7 to 328.2      14 to 16     570.8
``u_reset.release_q`` off ``clk``              7      316.1 to 328.0      14 to 16     575.4
``u_reset.lane_rst_n[2]`` off                  7      398.0 to 405.8      13 to 16     679.7
``u_distributor.tag_open_q[0]`` off            7      360.0 to 373.8      13 to 16     636.1
a ``g_queue[1]`` entry register off            6      308.0 to 325.0      14           575.1
a ``g_queue[4]`` entry register off            6      315.0 to 326.7      14           579.7
a ``u_l2_port`` entry register off             6      308.0 to 325.0      14           574.5
=============================================  =====  ==================  ===========  =========

=============================================  =====  ==================  ===========  =========
run on release 2.0's placement                 pins   pin arrival, ps     reg. depth   reg. mean
=============================================  =====  ==================  ===========  =========
as built                                       8      337.0 to 358.7      14 to 16     617.1
release 1.1's partition views                  7      331.5 to 355.2      13 to 15     609.3
``u_reset.open_q`` off (release 1.1's sinks)   7      363.3 to 376.8      14 to 16     641.1
``u_reset.release_q`` off                      7      356.4 to 363.6      13 to 15     626.4
``u_reset.lane_rst_n[2]`` off                  7      382.5 to 393.5      14 to 15     656.1
``u_distributor.tag_open_q[0]`` off            7      309.7 to 324.3      15 to 16     577.3
a ``g_queue[1]`` entry register off            7      374.7 to 392.0      14 to 15     657.5
a ``g_queue[4]`` entry register off            6      345.2 to 356.4      15 to 16     614.8
a ``u_l2_port`` entry register off             8      328.7 to 350.4      14 to 16     608.7
=============================================  =====  ==================  ===========  =========

"Pins" is the number of buffers from ``clk`` to each partition pin. With release 1.1's sinks and
views restored, one input at a time, release 2.0's placement still gave seven levels and 641.1
or 609.3 ps, not release 1.1's tree. Release 1.1's placement gave seven levels with release
2.0's views, and six or seven with one register fewer. On release 2.0's placement one register
fewer gave six, seven or eight. The registers' mean (ps) on release 1.1's placement lies between
570.8 and 579.7 in six of eight runs, and between 608.7 and 657.5 in eight of nine on release
2.0's.

The lane's builder alone (``flow/cts.tcl`` of each release up to ``clock_tree_synthesis``, on its
own placement) gave these path depths and latencies, from its log:

=====================================  ======================  ======================
run                                    release 1.1             release 2.0
=====================================  ======================  ======================
as built                               5-6, 238.1-253.3 ps     5-7, 255.3-283.6 ps
``u_encode.reused_q[19]`` off          4-5, 227.6-246.5 ps     4-6, 233.4-270.1 ps
an ``u_intake`` stored record off      5-6, 238.7-253.7 ps     4-5, 225.9-254.0 ps
``u_resolve.last_slot[2]`` off         5-7, 230.9-262.6 ps     5-7, 255.5-283.7 ps
=====================================  ======================  ======================

The lane's depth spreads in the same way, from 4-5 to 5-7 on either placement.

Cause
-----

None of the inputs named in the tree step changed in a way that adds a level. The settings,
options, scripts, SDC latency and sink places are the same. The one extra sink and the partitions'
insertion (within 3.4 ps) each move the depth, but on release 2.0's placement neither one, put back
alone, restores release 1.1's tree. Taking off other single registers moves it as much. The level
count of both trees is not a stable property of the design: a one-register change moves the top's
pins by a level and its registers by up to 105 ps. The trunk's extra stage to the middle of the
strip, and the deeper gates, are this release's draw of a tree that in both releases runs out to
the middle and back to the distributor. The systematic part is the roughly 40 ps later tree on
release 2.0's top placement, which holds in eight of nine runs there, but no single feature of the
placement was shown to cause it. Register columns, gate counts and partition pins are the same.

Run record ``pbc_trunk_2`` found the same instability against a one-point change of placement
density, 18 ps at the pins. These runs show that it also covers the tree's depth.

Not checked
-----------

- Routed or flat figures for any experiment. All figures here are the tree step's placement
  estimates without derates. The flat 286.0 to 308.4 against 327.6 to 354.5 ps come from
  ``flat_4``.
- What in release 2.0's placement makes its trees later. The clk port's neighbourhood (release
  1.1's root stands 25 um in, release 2.0's at the port) and the positions of registers finer
  than 50 um columns were not varied.
- Whether a looser ``-max_skew`` (the builder reports the 40 ps limit used up by its 54 to 61 ps
  reserve) or a set ``-distance_between_buffers`` makes the depth stable. Neither was run.
- The packer's tree, and lanes 1 to 4 in the strip. Only the lane's own build was compared.
- Each run took out one register: seven registers were tried at the top and three in the lane.
  The spread is drawn from these 17 top runs and 8 lane runs, not from a larger sample.
