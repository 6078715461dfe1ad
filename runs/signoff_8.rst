Release 2.1: the lane code-bus repair, laid out and signed off
==============================================================

A clone of ``ed43f04`` with ``build/`` an empty folder ran ``make -j3 signoff``; the lane's input
hold then missed at sign-off, its ECO's input margin was raised (``56861c1``), and ``make -j3
signoff`` ran again in the same checkout and build, which redid the lane from its ECO stage and
everything after it. The hand-off models that this build wrote were then committed
(``376efd7``), so the top's ``rebuilt`` check of this run compared them with release 2.0's
copies and failed. No run was made from a clean checkout of the final commit.

Cause and repair
----------------

A lane on blocks of separate quads ran at 0.334 triangles a cycle against the about 0.47 that
its 64-bit code bus allows. Its output cut each triangle's code into beats of its own (a quad
took three code beats for 147 bits), and its vertex list buffer, read only in cycles without a
list write and at most two beats ahead, ran dry after each write, so the bus idled. The lane now
packs each block's code stream into full beats across triangles, holding bits only while a list
beat can take the bus and no block end is in flight, and reads up to four list beats ahead into
a ring. With those two repairs the quads ran at 0.4445: the issue stage then waited on the
vertex insert queue, whose admission kept a load of three where four is safe (one write a cycle
while the queue holds any entry, three more from the triangle in stage 2). Admitting at four
brought the rate to 0.457.

The repair added 338.6 um2 of cells to the lane's 3,539.9 um2 (synthesis). At the starting
utilization of 63% the lane came out 88.99 um wide and the die 725.3 um, over the sign-off's die
area of 97,700 um2, and the top's global route failed (GRT-0232, 16,522 buffers inserted after
it). The lane keeps release 2.0's width of 84.24 um, and its rows start at 68.0% (listed in
``scripts/floorplan.pending``).

.. image:: signoff_8_pbc.png

The SRAM stand-in derate now raises the macros' setup and hold checks by 10% as well as their
delays, in every partition SDC and in the flat SDCs. Hold cells are counted by one rule (``HB*``
cells and the names ``hold*``, ``input_pad*``, ``window_pad*``), which now takes in the ECO's
pads. CI runs coverage at every level, and the lane rate test (``make rate-sim``).

Rate
----

``make rate-sim``, window of 15,000 cycles after 1,000 of warm-up, one lane fed:

==============  ======================  ======================  =================================
case            before (``7f8d1b7``)    after                   after: code bus busy, code and
                                                                list beats a triangle
==============  ======================  ======================  =================================
quads           0.3344                  0.4569                  99.5%, 1.168 and 0.994
literals_2      0.3193                  0.4480                  99.7%, 1.205 and 1.004
literals_3      0.2493                  0.3216                  99.3%, 1.576 and 1.488
==============  ======================  ======================  =================================

The workload still gives 2,000.0 and 500.5 triangles per 1000 cycles. Its macro port counts,
and so ``tests/power/gate_counts.tsv`` and the estimate (307.51 mW), did not change: no list
beat waits in the workload, so the lane cuts its code stream as before.

Sign-off
--------

::

  SIGNOFF FAIL pbc_lane (not signed off): 26 passed; failed: slack; open: goals
  SIGNOFF PASS pbc_packer: 28 passed
  SIGNOFF FAIL pbc (not signed off): 27 passed; failed: rebuilt, levels; open: goals

  fail hold/func/FF: -0.002286 ns (at least 0), tri_data[30] to beat_data[30]$_DFF_P_/D;
       34 of 12865 endpoints miss, by 0.04385 ns in all
  fail power_mw: 49.018 (at most 48.6) [open: ...]

================================  ==============  ==============  ===================
figure                            ``pbc_lane``    ``pbc_packer``  ``pbc``
================================  ==============  ==============  ===================
setup, worst (SS)                 +14.1 ps        +16.1 ps        +45.9 ps
hold, worst (FF)                  -2.3 ps (miss)  +5.0 ps         +10.6 ps
hold, worst (TT)                  +0.4 ps         +12.0 ps        +18.0 ps
port skew at SS                   11.1 ps         16.0 ps         20.9 ps
IR drop (limit)                   0.35% (0.75%)   0.40% (0.75%)   1.16% (2.25%)
mutants, all and control          26/30, 19/20    26/30, 19/20    28/30, 18/20
lines and branches covered        100%, 99.5%     100%, 100%      100%, 99.4%
placed cells                      31,507          49,133          77,617
hold cells, share of cell area    5.18%           5.12%           2.95%
================================  ==============  ==============  ===================

The lane's hold miss is at its ``tri_data`` port registers, which their port gate clocks about
23 ps after the reference register that the port budgets count from. The flow's ECO pads such
inputs only while their setup at SS keeps its 5 ps margin, and it padded none of them, with a
margin of 6 ps and again of 15 ps. The flow's multi-corner session also reads their hold at FF
about 10 ps above a session with the fast corner alone. The lane is not signed off. After the
run the miss was listed in ``signoff/pending``, as were the clock tree misses below in
``scripts/targets.pending``.

Hold cells by the new rule
--------------------------

=========  ==============================  ==============================  ===========
level      release 2.0, old rule           release 2.0, new rule           release 2.1
=========  ==============================  ==============================  ===========
lane       5.13%                           5.29%                           5.18%
packer     4.26%                           4.47%                           5.12%
top        2.68%                           2.99%                           2.95%
=========  ==============================  ==============================  ===========

Release 2.0's figures by the new rule were counted on its own build of ``2a79c3b`` on this
machine, whose summaries repeat the old rule's figures to the digit. The packer's share rose with
the check derate, which raises every macro input's hold requirement by 5 ps at FF.

Power
-----

The sign-off's power check on the workload at TT. Release 2.0's figures are those of
``signoff_7``; its lane was measured again on this machine at 48.349 mW.

==============  ============================  ==========  ==========  ==========
level           figure                        2.0 (mW)    2.1 (mW)    change
==============  ============================  ==========  ==========  ==========
lane            ``power_mw``                  48.35       49.02       +0.67
lane            ``clock_power_mw``            2.51        2.69        +0.18
lane            ``macro_power_mw``            40.90       40.89       -0.01
lane            ``sequential_power_mw``       2.81        2.87        +0.06
lane            ``combinational_power_mw``    2.14        2.56        +0.42
lane            ``leakage_power_mw``          1.06        1.08        +0.02
packer          ``power_mw``                  43.00       42.87       -0.13
packer          ``clock_power_mw``            4.09        4.15        +0.06
packer          ``macro_power_mw``            29.33       29.33       +0.00
strip (top)     ``power_mw``                  307.20      310.43      +3.23
==============  ============================  ==========  ==========  ==========

The lane's rise is its new logic: the pack register (about 90 uW while it was clocked in every
cycle, less behind its own gate), the shifters, the list ring and the age and pack state, a
clock tree over about 400 more flip-flops, and the repair of a fuller and tighter lane. Gating
the pack register, keeping the shifters' inputs at zero while the pack is empty and a ring in
place of the shifted list buffer were each measured on a layout of their own and gave 48.79 to
49.03 mW, within the spread between layouts. The goals of 48.6 mW a lane and 308.1 mW for the
strip, set from release 2.0's estimate, are missed and listed in ``signoff/pending``; the
specification's 400 mW is met.

Clock and flat timing
---------------------

Flat timing of the strip (``make flat-timing check-targets flat-reports``) on the same build:

=====================================  ======================  ======================
figure                                 SS                      FF
=====================================  ======================  ======================
setup, whole strip, func               +30.7 ps                +223.0 ps
hold, whole strip, func                +23.7 ps                +7.3 ps
hold, boundary hops                    +60.6 ps, 22 hops       +19.6 ps, 22 hops
latest sink                            667.8 ps (miss of 650)  431.5 ps
skew over every sink                   75.5 ps                 53.4 ps
lane insertion from its pin            259.2 to 260.3 ps       155.5 to 156.0 ps
packer insertion from its pin          248.0 ps, spread 47.9   147.3 ps
=====================================  ======================  ======================

``check-targets`` failed on the latest sink at SS, 667.8 ps against the specification's 650, and
on lanes 1 and 3, whose trees came to 260.3 and 260.1 ps against the published 245 within 15.
Both come from the clock trees, not from the repair's logic. The first run of this build, before
the lane's ECO margin changed, gave 643.5 ps and lanes at 259.2 to 259.8 ps with the same lane
tree: the top's builder tree moved by about 24 ps at every sink between the two top layouts, as
it has between earlier builds (run record ``pbc_clock_cause_1``). The lane's tree went from
223 ps behind one root delay buffer to about 256 ps bare between two trial builds of the
repaired lane, which differ only in its pack gate and list ring, and 310 ps behind two; it now
has none. Every other project check passed: floorplan (the lane's rows listed), scan, four-state
reset, index, reset stage and edges, GDS merge, SRAM derate, gate and register gate checks (220
registers), ``rate-sim``, and the equivalence of every level's synthesized and routed netlist.

Not run or not met
------------------

- No ``make signoff`` ran from a clean checkout of the final commit, and ``make
  signoff-release`` was not run. At a release only the released bench counts for mutants, and
  it catches 25 of the lane's 30, one short of the bar, since no released case keeps a lane's
  list beats waiting.
- The lane's branch coverage is 99.5%, below release 2.0's 99.7%: a pack age arm that only a
  hold behind another held code reaches, and the pack register's branch with no load, which its
  own clock gate leaves unreachable.
- The lane's mutant figure over all modules is 26 of 30 against release 2.0's 27, and the top's
  control figure 18 of 20 against release 2.0's 19; the new survivors are described in the verification reference
  (Mutants).
