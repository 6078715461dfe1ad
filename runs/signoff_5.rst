Release 1.1 sign-off runs
=========================

Two clean checkouts of release 1.1 were built with ``make signoff``. Neither run passed as one
command, each for a fault of the Makefile, and the sign-off runs of the second build were then
made by hand on that build.

==========  =========  ==============  ========================================================
build       commit     time            result
==========  =========  ==============  ========================================================
rel11       919848e    16:15 to 17:58  partitions ``SIGNOFF PASS``; the ECO's sign-off failed
                       (stopped)       its function, equivalence and power checks, because no
                                       target had made the patched copy or its synthesis; the
                                       run was stopped before its own checks
rel12       afff459    18:11 to 18:57  every level and the ECO built, every project check
                                       passed; the three sign-off runs stopped at once with
                                       ``SIGNOFF ERROR: CI and releases compare figures with
                                       the record; write it in a run of your own``, because
                                       ``SIGNOFF_FLAGS`` gave ``--record`` with ``--release``
by hand     afff459    from 19:07      on rel12's build: ``pbc_eco``
                                       ``--record``, 30 of 31 checks
                                       passed, ``levels`` failed;
                                       ``pbc_lane --release`` passed;
                                       ``pbc_packer --release`` stopped
                                       by the memory guard
==========  =========  ==============  ========================================================

The first fault is mended in ``afff459`` (``make signoff`` makes ``synth-pbc-eco`` ahead of the
top's sign-off), the second in ``9f2c060`` (``make signoff`` records, and ``make
signoff-release`` runs the release bars afterwards, as a run of its own). No build of
``9f2c060`` was made, so ``make signoff`` has not yet passed as one command for release 1.1.
The build of afff459 took 46 minutes to the end of its own checks, without sign-off runs.

Project checks of rel12
-----------------------

Every project check of ``make signoff`` passed on the ECO's layout (``ECO=1``):

::

    PASS func SS setup: worst 14.1 ps, total 0.0 ps
    PASS func FF hold: worst 7.2 ps, total 0.0 ps
    PASS func FF boundary hold: worst 25.2 ps over 22 hops
    PASS func SS insertion: latest sink 580.4 ps (at most 650)
    PASS func SS skew: spread 53.7 ps over 71256 sinks (at most 120)
    PASS build/pbc_eco/final/summary.txt: 5835 hold cells, 2.58% of the cell area (under 7%)
    PASS build/pbc_eco/final/pbc.v: 4303 SLVT of 76496 cells, 5.6% (at most 32%)
    hold violations across the boundaries: 0
    check_abstract: PASS, 0 differences
    check_model: PASS, 0 figures apart by more than 2 ps
    floorplan: 96 passed, 0 failed
    PASS pbc chain: scan_in[6] runs through 3666 flops to scan_out[6]
    reset-x: PASS
    index-sim reset_edge: pass, index checks at 3 places            (12 cases pass)
    PASS 6 flops fed by the synchronizer, none reaches a port or a partition reset with no register between
    PASS the check fails as expected, on 9 flops                     (release 1.0, both netlists)
    reset-edge-rtl reset_edge: pass                                   (12 cases pass)
    reset-edge-netlist reset_edge: pass
    gds merge bad inputs: 2 of 2 as expected
    Verdict: EQUIVALENT (exit 0)      pbc_lane, pbc_packer, pbc, pbc_eco synthesized; pbc_lane,
                                      pbc_packer routed; pbc_eco routed against its synthesis

The target checks list the trunk's miss from ``scripts/targets.pending`` as before.

Sign-off
--------

::

    pbc_lane    SIGNOFF PASS pbc_lane: 27 passed      (whole run, build of 919848e)
    pbc_packer  SIGNOFF PASS pbc_packer: 27 passed    (whole run, build of 919848e)
    pbc_lane    SIGNOFF PASS pbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, goals, faults                (--release, build of afff459)
    pbc_eco     SIGNOFF FAIL pbc_eco (not signed off): 30 passed; failed: levels; not applicable:
                antenna, faults, record              (--record, build of afff459)
                fail pbc_lane: no run of its own has judged this GDS
                fail pbc_packer: no run of its own has judged this GDS
    pbc_eco     frozen 9 of 9, goals 7 of 7, equiv 6 of 6, rtl 6 of 6, drc 3 of 3, lvs 7 of 7,
                slack 42 of 42, bench 15 of 15, mutants 2 of 2, coverage 3 of 3

The partitions' files of the two builds are byte for byte equal (SHA-256 of each final DEF and
GDS). Their whole runs of the build of 919848e were copied into the build of afff459 before the
top's run reached ``levels``, but the check did not take them. The top's ``power`` and ``ir``
checks passed at 22.2 mW and 0.95%, without the partitions' power, which they read from the
partitions' own runs; these figures are not release 1.1's, and the run's record rows were not
committed. The packer's release run was stopped by the memory guard at 19:15, when the top's run
and both partition release runs together left under 5 GB, and it was not run again. No
``--release`` run of ``pbc_eco`` was made.

Release 1.0's top rebuilds exactly: ``build/pbc/final/pbc.def`` of the build of afff459 has the
SHA-256 of release 1.0's build of d21cf98, as has the packer's GDS.

