Release 2.0: make signoff from a clean checkout of 2a79c3b
==========================================================

A clean clone of ``2a79c3b``, with ``build/`` an empty folder, ran ``make -j3 signoff`` once, end
to end, in 74 minutes and exited with status 0. It built every level from its RTL to GDS, signed
off both partitions while the hand-off views were built, then the top, and ran every project check
on the same build. ``signoff run --release`` on that build, the commands of ``make
signoff-release``, then gave ``SIGNOFF PASS`` at each level. The layout is deterministic at the
pinned thread counts: the partitions' sign-off figures equal, to the last digit, those of the
build of the same flow in which the last closure steps were made (run record ``gating_1``).

Sign-off
--------

::

  SIGNOFF PASS pbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pbc_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pbc: 30 passed; not applicable: frozen, antenna, faults, record
  PASS  goals        3 of 3 items passed, 0 s      (pbc: power_mw 307.20 against 308.1)
  PASS  drc          3 of 3 items passed, 2460 s
          note: the deck ran on 36 of the die's 117 windows; --seed draws others

================================  ==============  ==============  ===================
figure                            ``pbc_lane``    ``pbc_packer``  ``pbc``
================================  ==============  ==============  ===================
setup, worst (SS)                 +4.8 ps         +6.0 ps         +30.3 ps
hold, worst (FF)                  +3.8 ps         +5.2 ps         +10.1 ps
hold, worst (TT)                  +9.1 ps         +9.2 ps         +18.2 ps
port skew at SS                   8.4 ps          11.7 ps         6.4 ps
IR drop (limit)                   0.56% (0.75%)   0.43% (0.75%)   1.15% (2.25%)
mutants, all and control          27/30, 19/20    26/30, 18/20    28/30, 19/20
lines and branches covered        100%, 99.7%     100%, 100%      99.9%, 99.5%
placed cells                      28,727          48,148          76,696
hold cells, share of cell area    5.13%           4.26%           2.68%
================================  ==============  ==============  ===================

Power before and after
----------------------

The sign-off's power check runs the bench's ``workload`` run on the final netlist at TT, over
its whole 5,179 cycles, with every clock pin's activity from that run, so stopped clocks count.
Release 1.1's figures are those of its own sign-off run (``signoff_6``).

==============  ============================  ==========  ==========  ==========
level           figure                        1.1 (mW)    2.0 (mW)    change    
==============  ============================  ==========  ==========  ==========
lane            ``power_mw``                  76.29       48.35       -27.94    
lane            ``clock_power_mw``            2.73        2.51        -0.22     
lane            ``macro_power_mw``            68.36       40.90       -27.46    
lane            ``sequential_power_mw``       2.98        2.81        -0.18     
lane            ``combinational_power_mw``    2.23        2.14        -0.09     
lane            ``leakage_power_mw``          1.06        1.06        +0.00     
lane            ``internal_power_mw``         49.97       22.19       -27.78    
lane            ``switching_power_mw``        3.26        3.10        -0.16     
packer          ``power_mw``                  67.77       43.00       -24.77    
packer          ``clock_power_mw``            4.62        4.09        -0.53     
packer          ``macro_power_mw``            53.58       29.33       -24.25    
packer          ``sequential_power_mw``       5.71        5.68        -0.03     
packer          ``combinational_power_mw``    3.85        3.90        +0.04     
packer          ``leakage_power_mw``          0.87        0.86        -0.01     
packer          ``internal_power_mw``         44.01       19.41       -24.60    
packer          ``switching_power_mw``        5.89        5.73        -0.16     
strip (top)     ``power_mw``                  471.42      307.20      -164.22   
strip (top)     ``clock_power_mw``            4.12        4.33        +0.21     
strip (top)     ``macro_power_mw``            449.21      284.74      -164.47   
strip (top)     ``sequential_power_mw``       8.39        8.36        -0.03     
strip (top)     ``combinational_power_mw``    9.70        9.77        +0.08     
strip (top)     ``leakage_power_mw``          0.17        0.17        +0.00     
strip (top)     ``internal_power_mw``         12.19       12.32       +0.13     
strip (top)     ``switching_power_mw``        9.85        9.98        +0.13     
==============  ============================  ==========  ==========  ==========

The strip's figure is the top's: its own cells (22.46 mW) and each partition copy at its
own run's figure, five lanes and the packer.

Each measure against the estimate (run record ``power_estimate``), from this run and from the
first trial build, whose RTL had the gates on the macro pins and nothing else (``gating_1``):

=========================================  ===========  ===========  ===========  ===========
measure                                    lane,        lane,        packer,      packer,
                                           estimate     measured     estimate     measured
=========================================  ===========  ===========  ===========  ===========
gate on each macro pin, its cell, and      -27.71 mW    -27.59 mW    -24.40 mW    -24.11 mW
the pin buffers it replaces                             (trial)                   (trial)
read qualification, and the register       -0.07 mW     -0.35 mW     -0.09 mW     -0.66 mW
gates (not estimated)
clock tree, measured and not changed       none         2.51 mW      none         4.09 mW
                                                        (2.73 in                  (4.62 in
                                                        1.1)                      1.1)
total                                      48.51 mW     48.35 mW     43.28 mW     43.00 mW
=========================================  ===========  ===========  ===========  ===========

The second row's measured figures are the difference between the trial and this build, so they
also carry the changes of layout between the two (a different clock tree in each partition).
The register gates are those of the lane's last-write copies (82 flip-flops) and of the packer's
tracker flags (32 a packer lane); the share of flip-flops behind a gate in synthesis went from
95.5% to 96.9% in the lane and from 88.9% to 90.1% in the packer.

The per-instance power of the lane shows each gated macro's clock pin power fallen with its
counted open cycles: vertex table copy 0 draws 3.41 mW, against 3.26 mW from its 5,229 open pin
cycles at 2.69 pJ a cycle plus its data pins and leakage, where release 1.1 drew 6.5 mW for its
two pins alone.

Clock tree power
----------------

The trees' own power fell without a change to them, since every macro pin's buffer of release
1.1 is now its gate, and the gated registers stop their leaf nets. No change of buffer count or
size was made: the partitions' insertion had just been brought back to the published 245 ps
(the lane by one root delay buffer less), and a change on one level would have to be made on
every branch alike and kept only after flat skew at SS and FF.

Project checks
--------------

Every project check in ``make signoff`` passed on the same build: flat timing and the target
checks (run record ``flat_4``, with the trunk's miss open in ``scripts/targets.pending``), the
flat reports (no hold violation across the boundaries), the floorplan check of every level, the
scan simulation of every chain on the routed netlists, the four-state reset simulation (0 unknown
values in 597 cycles), the index simulation of the 12 cases, the reset stage check on the
synthesized and routed top, the ``reset_edge`` run on the routed netlists, the GDS merge's bad
inputs, the hand-off views (the model within 0.92 ps of the flat port figures at SS and 0.55 ps
at FF) and the equivalence of the synthesized and routed netlist of every level with the RTL.

``make signoff`` does not run the macro gate checks, which read only the RTL. They were run on
the same checkout after it: ``make gate-sim`` passed every case with 81 gates checked and the
workload's open counts as expected, ``make gate-sim-bad`` saw the check fail on a gate forced
open and on one forced shut, and ``make gate-mutants`` caught 7 of 7 mutants.

``make signoff-release`` ran ``signoff run --release`` at each level on this build:
::

  SIGNOFF PASS pbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pbc_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pbc: 31 passed; not applicable: frozen, antenna, faults

The partitions' release runs were started by hand while the last project checks of ``make
signoff`` ran, and the top's once ``make signoff`` had ended; each compared its figures with the
record that ``make signoff`` wrote (``record`` passed at each).

Not run or not met
------------------

- The trunk (327.6 to 354.5 ps against 300 ps) and the latest sink (634.2 ps, 4.2 ps short of the
  plan's 20 ps spare), behind a top tree a level deeper than release 1.1's; the port offset of the
  packer (11.7 ps at SS against 10 ps); the top's global route over the derated capacity after
  the tree (2,210 tracks on 2,067 edges, none short).
- Mutants below release 1.1's: the lane 27 of 30 and 19 of 20, the packer 26 of 30 and 18 of 20,
  against 28 and 19. The survivors that gating brought show only at macro pins or in power: the
  SE pin of a macro gate inverted, a staging write enable stuck high at its macro pin behind a
  gated clock, a macro gate's clock inverted and a staging read left unqualified. The gate checks
  catch such mutants, the port-level bench cannot.
- The overall share of gated cycles of the gated flip-flops on the workload was not measured;
  the open shares of the new groups are in the register gates' commit (23% for the lane's
  last-write copies, 1.6% for the tracker flags).
- DRC on the top ran on 36 of its 117 windows, as the command samples them.
