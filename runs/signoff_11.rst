Release 2.1: workload power, the partitions' clock figures and the top's tree
=============================================================================

A clone of ``4d9812c`` with ``build/`` an empty folder ran ``make -j3 signoff``, which ended with
status 0, and then ``make signoff-release`` on the same build. This record gives those runs and
the two builds that led to them: that of ``17dd0c0`` (the lane's finer table gates and clock
tree, the packer's macro delay buffers) and a rebuild of its top from ``117e631`` (the top's tree
without ``BUFx12``). The lane and packer layouts of ``4d9812c`` are the same files as those of
``17dd0c0``, and its top the same file as that of ``117e631``.

.. image:: signoff_11_pbc.png

Changes
-------

- The lane's vertex table state (valid bits, slot tops and pointers of 128 sets) sits in 16
  groups of 8 sets and the edge table's valid bits in 8 groups of 16, each behind a gate that
  opens only when a resolved triangle writes into the group or a block start clears the table
  (``f8ee525``). Before, every resolved triangle clocked all 768 flip-flops.
- The lane's tree takes leaves of up to 40 sinks within 60 um, behind one ``BUFx4`` ahead of its
  root (``17dd0c0``).
- A macro gate may hang behind one or two ``BUFx2`` on its net where no net near the macro is
  late enough; five of the packer's six macros take them (``17dd0c0``).
- The top's tree is built from ``BUFx16f`` and ``BUFx24`` alone (``117e631``).
- The lanes' insertion is published at 230 ps at SS, measured in the strip, and
  ``check_targets.py clock`` holds each partition to its own figure (``117e631``).
- The released bench's extended ``lanes`` case has traffic for two mutants of the new draw
  (``c0a71af``).

Power
-----

The sign-off's power check on the workload at TT, before (run record ``signoff_10``, the build
of ``2202333``) and after. The top's own cells are the strip's figure less five lanes and the
packer, as the check counts them:

================================  ===========  ===========  ===========  =====================
level                             before (mW)  after (mW)   goal (mW)    change
================================  ===========  ===========  ===========  =====================
``pbc_lane``                      49.12        48.33        48.6         -0.79
``pbc_packer``                    42.97        43.13        43.3         +0.16
top's own cells                   22.83        22.54                     -0.29
``pbc``, the strip                311.40       307.32       308.1        -4.08
================================  ===========  ===========  ===========  =====================

In the lane, by instance: flip-flops 2.49 mW against 2.89, clock buffers 1.39 mW (182
``BUFx12`` and the root's ``BUFx4``) against 1.82 mW (261), clock gates 0.91 mW (390) against
0.88 mW (366), logic 1.71 mW against 1.65 mW; the macros are unchanged. The packer's delay
buffers toggle in every cycle. The build of ``17dd0c0`` with ``BUFx12`` in the top's tree drew
307.11 mW. Run record ``power_trials_2`` gives the trials that led to these changes, and why
reads whose macro word decides nothing were not gated.

The top's tree
--------------

In the build of ``17dd0c0`` the top's placement moved with the new views, and the tree builder
took ``BUFx12`` for trunk stages and built 960 leaves of up to 50 sinks, with 46 ps of slew at
the registers. Flat timing at SS read a mean arrival of 594.8 ps (published 555 within 15), a
latest sink of 629.9 ps and trunks of 347.5 to 370.5 ps. Tree steps on that placement (estimated
latency, 20 s each):

=======================================  ==========  ================  ==============
tree step                                leaves      latency (ps)      slew (ps)
=======================================  ==========  ================  ==============
as built                                 960         363.4 to 660.1    46.2
clusters of 40                           982         384.0 to 664.6    46.4
clusters within 50 um                    973         324.0 to 595.2    46.1
clusters of 40 within 50 um              997         306.1 to 586.0    46.1
clusters of 30 within 40 um              1,312       367.6 to 660.5    45.4
skew bound of 10, 20 or 30 ps            978         336.7 to 616.1    46.0
``BUFx16f`` and ``BUFx24`` only          1,126       297.7 to 580.6    38.4
=======================================  ==========  ================  ==============

The last is taken. Routed, flat timing reads:

=====================================  ===============  ===============  ======================
figure                                 SS               FF               target
=====================================  ===============  ===============  ======================
mean arrival over every sink           550.6 ps         362.8 ps         555 and 350, within 15
top's own registers                    557.3 ps         374.8 ps
latest sink                            580.0 ps         391.9 ps         650 (plan 630 at SS)
skew                                   62.5 ps          58.1 ps          120
lanes from their pins                  230.0 to 230.3   137.4 to 137.6   230 within 15
                                       ps               ps
packer from its pin                    254.2 ps         152.7 ps         245 within 15
spread in a lane, in the packer        33.3, 34.4 ps    23.3, 24.7 ps    40
trunk to the lanes' pins               308.0 to 334.4   210.2 to 231.0   325 within 15 at SS
                                       ps               ps
trunk to the packer's pin              281.7 ps         194.9 ps         310 within 15 at SS
=====================================  ===============  ===============  ======================

The lanes' insertion came to 230 ps with the larger leaves. One or two more buffers ahead of the
lane's root were tried from the placement of ``17dd0c0``:

=====================================  =============  ==========  ==========
ahead of the lane's root               alone, no      setup at    hold at
                                       driving cell   SS (ps)     FF (ps)
=====================================  =============  ==========  ==========
``BUFx4`` (taken)                      236.3 ps       +2.6        +0.2
``BUFx2``                              231.6 ps       +5.7        +1.2
``BUFx12``                             233.4 ps       +4.7        +1.6
``BUFx12``, ``BUFx12``                 257.2 ps       -3.5        -1.5
``BUFx4``, ``BUFx12``                  260.6 ps       -0.0        -2.5
``BUFx4``, ``BUFx4``                   262.5 ps       -9.4        -0.9
=====================================  =============  ==========  ==========

The figures alone read 6 to 9 ps more than in the strip. Setup and hold are the flow's final
figures. In the layout with two ``BUFx4`` the misses read were on the input ports' registers
(``tri_data`` into ``beat_data``, ``tri_valid``, ``code_credit``), whose window is the lane's
tightest; the other layouts' paths were not read. No layout with more delay ahead of the root
closed timing, so the lane's figure was measured again and is published at 230 ps in the
integration notes, with the top's tree built to it through the lane's timing view. The trunks to lane 1 and to the
packer stay short of their figures, since the builder holds each pin at its registers' arrival
less the partition's insertion only roughly; they are listed in ``scripts/targets.pending``
with the taps, whose fix, the spine, stays deferred.

Sign-off
--------

::

  SIGNOFF PASS pbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pbc_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pbc: 30 passed; not applicable: frozen, antenna, faults, record

================================  ==============  ==============  ===================
figure                            ``pbc_lane``    ``pbc_packer``  ``pbc``
================================  ==============  ==============  ===================
setup, worst                      +4.0 ps         +10.2 ps        +33.9 ps
hold, worst                       +0.8 ps         +5.2 ps         +6.9 ps
mutants, all and control          27/30, 19/20    26/30, 19/20    28/30, 18/20
released bench alone              27/30, 18/20    26/30, 19/20    28/30, 18/20
lines and branches covered        100%, 100%      100%, 100%      99.95%, 99.87%
static IR drop                    0.31%           0.42%           1.15%
hold cells of the cell area       5.02%           6.38%           2.78%
workload power                    48.33 mW        43.13 mW        307.32 mW
================================  ==============  ==============  ===================

Flat timing in both modes: setup at least +26.9 ps at SS, hold at least +5.4 ps at FF, every
boundary hop at least +24.4 ps at FF. The project's checks after sign-off passed, with these
listed misses: the lane's rows (68.2% full, run record ``lane_rows_1``), the taps, and the
trunks to lane 1 and the packer. The lane's control mutants by the released bench alone are 18
of 20 against 19 before: the new draw has the edge valid group gate's enable stuck at 1, which
loads the same bits again and changes the power only (see the verification reference).

Release run
-----------

``make signoff-release`` on the same build, each level's ``signoff run --release`` in a run of
its own, ended with status 0::

  SIGNOFF PASS pbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pbc_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pbc: 31 passed; not applicable: frozen, antenna, faults

Not met
-------

- The lane's rows start at 68.2% against 63% within one point (run record ``lane_rows_1``).
- The trunks to lane 1 and to the packer and the taps, listed with their figures.
- The lane's hold at FF stands at +0.8 ps in sign-off, on its input ports.
