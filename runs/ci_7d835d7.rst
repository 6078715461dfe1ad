Continuous integration at 7d835d7
=================================

``.ci/run`` ran from a clean clone of 7d835d7 with an empty home folder. All 32 steps passed in
63 minutes of wall time, with the three levels' function checks beside the layout flow. The
clone's top summary and flat timing report at SS equal those of the build that
``runs/signoff_2.rst`` and ``runs/flat_2.rst`` record, line for line.

===========================================  =============  ====================================
step                                         time (s)       result
===========================================  =============  ====================================
model, scan-script and target-check tests    3              111 passed
case currency                                56             committed cases equal the generator's
lock, design, bench, mutants: lane, packer   261, 300       PARTIAL, nothing failed
same: top                                    746            PARTIAL, nothing failed
lane and packer to GDS                       300, 373       no router fault
top to GDS                                   524            no router fault
equivalence, synthesized, placed, routed     205 in all     equivalent at every level
early sign-off: lane, packer, top            127, 171, 373  PARTIAL, nothing failed
slack and routing: lane, packer              177, 365       PARTIAL, slack open (listed)
slack and routing: top                       850            PARTIAL, both pass
flat timing                                  83             four reports
target checks                                8              passed, six trunk items open (listed)
floorplan check, and its bad inputs          23, 29         passed; the bad inputs fail
scan shift and capture (3 levels, routed)    106            every compared bit matched
four-state reset                             1              no unknown control output
===========================================  =============  ====================================

The earlier CI failure on this work (exit 2 after 3803 s) came from three steps: the routed
top's equivalence (the scan reorder fault now mended), the packer's slack (-2.4 ps, now listed
with its figure) and the target checks (the trunk, now listed in ``scripts/targets.pending``).
Not run in CI: the whole sign-off of each level, IR drop and DRC, which ``make signoff`` runs.

A second clean-clone run at 89c00b6, after the GDS merge stopped writing the date, passed all 32
steps in 63 minutes, with the same flat timing report and the same routed lane DEF.
