Release 2.1: coverage exclusions, partition spread check and the lane's power rise
==================================================================================

A clone of ``2202333`` with ``build/`` an empty folder ran ``make -j3 signoff``, which ended with
status 0 in about 65 minutes. Every level's final DEF is the same file as in the build of
``a84b26e`` (run record ``signoff_9``), since the commits between them change only sign-off
configuration, a target check and documents.

Changes
-------

The lane's output stage has two branches that no run reaches. A second held join in the cycle
after the first needs records at stage 5 in two cycles in a row, and issue spaces them by two.
The pack register's clock gate opens without a load only in scan shift, which the functional
bench never drives. Both are now left out of the coverage count by exclusions in the lane's and
the top's sign-off configurations, each with its reason. An exclusion takes every point of its
line, so five points are left out, three of them covered.

The plan publishes each partition's clock spread in the strip at 40 ps at most, and the target
check printed it without judging it. ``check_targets.py clock`` now judges it at every corner.
The packer's 46.9 ps at SS is listed in ``scripts/targets.pending``. In the packer's own timing
at SS its flip-flops lie 242.0 to 281.3 ps from the clock pin (39.3 ps), and the staging macros
of packer lanes 2 and 0 are clocked at 232.1 and 239.2 ps, ahead of every flip-flop.

.. image:: signoff_10_pbc.png

Sign-off
--------

::

  SIGNOFF OPEN pbc_lane (not signed off): 27 passed; open: goals
  SIGNOFF PASS pbc_packer: 28 passed
  SIGNOFF OPEN pbc (not signed off): 28 passed; open: levels, goals

  pbc_lane  PASS  coverage     5 of 5 items passed
            note: 2 of 542 points left out, in pbc_lane_output: a second hold in the cycle ...
            note: 3 of 542 points left out, in pbc_lane_output: the pack register is clocked ...

================================  ==============  ==============  ===================
figure                            ``pbc_lane``    ``pbc_packer``  ``pbc``
================================  ==============  ==============  ===================
setup, worst (SS)                 +7.2 ps         +8.8 ps         +36.3 ps
hold, worst (FF)                  +4.0 ps         +6.1 ps         +8.8 ps
mutants, all and control          26/30, 20/20    26/30, 19/20    28/30, 18/20
lines and branches covered        100%, 100%      100%, 100%      99.95%, 99.87%
workload power                    49.12 mW        42.97 mW        311.40 mW
================================  ==============  ==============  ===================

Every other sign-off figure, the flat timing and the target checks repeat those of
``signoff_9``. Release 2.0 covered 99.7% of the lane's branches with no exclusion. Counted in
full, the lane's branches stand at 377 of 379 (99.5%).

Power
-----

The lane draws 49.12 mW against its goal of 48.6 mW, and the strip 311.40 mW against 308.1 mW.
The sign-off's per-instance power of this build and of release 2.0's lane, measured again on
this machine, was split by cell kind, and each logic cell's power was given to the registers
that its output reaches. Leaving out the macros, the lane's cells draw 8.23 mW against
7.45 mW:

==========================================  ============  ============
part of the lane                            2.0 (uW)      2.1 (uW)
==========================================  ============  ============
logic into the pack register                0             348
logic into the code port register           116           226
pack register                               0             52
pack count, ages, first codes and owed      0             70
clock tree buffers                          1,643         1,819
timing repair buffers                       619           758
hold and window pad cells                   163           232
==========================================  ============  ============

So the pack's shifters and their selects draw about 0.6 mW, and a clock tree over about 400
more flip-flops and a tighter repair the rest. The part of the tree that is never gated, 64
buffers from the clock pin to 366 clock gates and 135 flip-flops, draws 1.20 mW of the tree's
1.82 mW. No power change was made in this build, so both goals stay listed in
``signoff/pending``, and the specification's 400 mW is met.

Not run or not met
------------------

- The workload power goals of the lane and the strip (above).
- ``make signoff-release`` on the same build::

    SIGNOFF FAIL pbc_lane (not signed off): 28 passed; failed: goals
    SIGNOFF PASS pbc_packer: 29 passed
    SIGNOFF FAIL pbc (not signed off): 29 passed; failed: levels, goals

  A release allows nothing open, so the power goals fail it, and the top's ``levels`` check
  fails on the lane's verdict. Every other check passed at the release bars, among them the
  lane's coverage by its released bench alone (100% with the two exclusions) and its mutants
  (26 of 30, bar 85%).
- The lane's mutants stay at 26 of 30 against release 2.0's 27, and the top's control mutants at
  18 of 20 against 19. Traffic aimed at the lane's tag compare survivor and at the top's two
  control survivors was tried in scratch cases and caught none of them. The verification
  reference gives the reason for each.
