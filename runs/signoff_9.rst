Release 2.1: port budgets judged as sign-off judges them
========================================================

A clone of ``a84b26e`` with ``build/`` an empty folder ran ``make -j3 signoff``. The layout
is that of the clone of ``6574f80`` run just before it (every level's final summary, DEF and
timing model equal to the byte), whose hand-off models and pending rows were committed in
``a5bc1ff`` and ``a84b26e``. The commits between the two change only stage stamps, the bench's
``lanes`` run (extended cases) and those rows.

Cause and repair
----------------

In release 2.1's first build (run record ``signoff_8``) 34 of the lane's ``tri_data`` inputs
missed hold at FF by up to 2.3 ps at sign-off, while the ECO read each of them 6 ps or more over
it and padded none. Both sessions time the ports from the register that ``at_mean_arrival``
takes when the SDC is read. Sign-off loads one corner a session and takes the register nearest
that corner's mean arrival. The flow's sessions load SS and FF and take one register for both,
the one nearest the mean at each. Registers of the same mean arrival differ by a few
picoseconds in their early and late arrivals, because the derates scale different trees, and
on the lane of an earlier trial the shared register's early arrival at FF was 128.7 ps against
125.8 ps for sign-off's own (``u_edge.s3_t[12]``). The ECO and the final report also read the
SDC before the SPEF, so their register was taken from arrivals without wires.

``constraints/pbc_reference_gaps.tcl`` now measures, in a session with several corners, how far
the shared register's early arrival lies after, and its late arrival before, those of every
register within 0.25 ps of a corner's mean. The ports files of every level move their input and
output delays by these two gaps, so that the flow judges each port at least as hard as sign-off
at every corner. With one corner loaded both gaps are zero, and sign-off's constraints are
unchanged (``signoff run --only timing`` on the earlier trial gave the same figures with the new
files). The ECO, the final report and flat timing read the wires before the SDC. The lane's own
input hold margin at the ECO went back from 15 to 4 ps.

On the earlier trial's lane, the two-corner session read ``tri_data[42]`` at +3.2 ps of hold at
FF before the change and -0.9 ps after it, against -1.2 ps at sign-off. In this build the lane's
ECO began at -7.0 ps of worst hold slack at FF (-204.2 ps in all) and ended at +3.1 ps, with
sign-off at +4.0 ps.

.. image:: signoff_9_pbc.png

Sign-off
--------

::

  SIGNOFF OPEN pbc_lane (not signed off): 27 passed; open: goals
  SIGNOFF PASS pbc_packer: 28 passed
  SIGNOFF OPEN pbc (not signed off): 28 passed; open: levels, goals

  pbc_lane  fail power_mw: 49.121 (at most 48.6) [open: ...]
  pbc       fail pbc_lane: build/signoff/pbc_lane/report.json says OPEN [open: listed at the block's level]
  pbc       fail power_mw: 311.4 (at most 308.1) [open: ...]

================================  ==============  ==============  ===================
figure                            ``pbc_lane``    ``pbc_packer``  ``pbc``
================================  ==============  ==============  ===================
setup, worst (SS)                 +7.2 ps         +8.8 ps         +36.3 ps
hold, worst (FF)                  +4.0 ps         +6.1 ps         +8.8 ps
hold, worst (TT)                  +8.0 ps         +12.2 ps        +17.0 ps
port skew at SS                   11.1 ps         15.1 ps         13.1 ps
IR drop (limit)                   0.38% (0.75%)   0.40% (0.75%)   1.16% (2.25%)
mutants, all and control          26/30, 20/20    26/30, 19/20    28/30, 18/20
lines and branches covered        100%, 99.5%     100%, 100%      99.95%, 99.6%
placed cells                      31,677          51,140          78,471
hold cells, share of cell area    5.35%           6.54%           3.66%
workload power                    49.12 mW        42.97 mW        311.40 mW
================================  ==============  ==============  ===================

Against the build of ``56861c1``, the ports now cost the partitions some setup: the lane's worst
setup at SS fell from +14.1 to +7.2 ps and the packer's from +16.1 to +8.8 ps, both at input
ports. The packer's hold cells rose from 6,605 to 8,813 (5.12% to 6.54% of the cell area), nearly
all inserted by the route stage's hold repair, which now reads the ports with the gaps (3.6 ps
early and 3.9 ps late on the final layout). Its own input margin at the ECO (8 ps) was set before the
gaps and still stands. The lane's own bench now catches 26 of its 30 mutants, and the extended
``lanes`` run catches the edge valid gate mutant (control 20 of 20).

Power
-----

==============  ============================  ==========  ===========  ==========  ==========
level           figure                        2.0 (mW)    ``56861c1``  this build  goal (mW)
==============  ============================  ==========  ===========  ==========  ==========
lane            ``power_mw``                  48.35       49.02        49.12       48.6
lane            ``clock_power_mw``            2.51        2.69         2.70
lane            ``combinational_power_mw``    2.14        2.56         2.64
packer          ``power_mw``                  43.00       42.87        42.97
strip (top)     ``power_mw``                  307.20      310.43       311.40      308.1
==============  ============================  ==========  ===========  ==========  ==========

The lane's and the strip's goals, set from release 2.0's estimate, stay missed and listed in
``signoff/pending``. The rise over release 2.0 is the code-bus repair's logic and tree (run
record ``signoff_8``); this build adds 0.10 mW a lane, about 0.1 mW in the packer and 0.37 mW in
the top's own cells, mostly the hold cells that the stricter port budgets brought. The
specification's 400 mW is met.

Clock and flat timing
---------------------

Flat timing of the strip on the same build:

=====================================  ======================  ======================
figure                                 SS                      FF
=====================================  ======================  ======================
setup, whole strip, func               +28.3 ps                +206.1 ps
hold, whole strip, func                +22.5 ps                +6.3 ps
hold, boundary hops                    +54.9 ps, 22 hops       +21.8 ps, 22 hops
latest sink                            583.4 ps                386.9 ps
skew over every sink                   49.6 ps                 46.0 ps
mean arrival over every sink           563.4 ps                366.2 ps (miss of 350 within 15)
lane insertion from its pin            260.3 to 260.7 ps       156.3 to 156.6 ps
packer insertion from its pin          247.2 ps, spread 46.9               146.5 ps, spread 28.2
=====================================  ======================  ======================

The top's tree came out a level shallower than in the build of ``56861c1`` (latest sink 583.4
against 667.8 ps), as its depth has moved between earlier builds (run record
``pbc_clock_cause_1``). Its trunk to every partition pin and the mean arrival at SS now meet
the published figures, and those four rows were taken out of ``scripts/targets.pending``. Every
lane's tree is 260.3 to 260.7 ps from its pin, over the published 245 within 15, and the FF mean
arrival and the taps stay missed, all listed. The packer's spread of 46.9 ps at SS is over the
plan's 40.

Not run or not met
------------------

- The workload power goals of the lane and the strip (above).
- ``make signoff-release`` on the same build::

    SIGNOFF FAIL pbc_lane (not signed off): 28 passed; failed: goals
    SIGNOFF PASS pbc_packer: 29 passed
    SIGNOFF FAIL pbc (not signed off): 29 passed; failed: levels, goals

  A release allows nothing open, so the power goals fail it, and the top's ``levels`` check
  fails on the lane's verdict. Every other check passed at the release bars, among them the
  lane's mutants by its released bench alone (26 of 30, bar 85%) and the top's ``record``.
- The lane's branch coverage stays at 99.5% against release 2.0's 99.7%, and its mutants at 26
  of 30 against 27; the verification reference gives the reason for every survivor and missed
  branch.
