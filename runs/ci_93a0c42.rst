Continuous integration at 93a0c42
=================================

``make ci`` ran from a clean clone of 93a0c42 with an empty home folder, after the partitions'
route stages, the sign-off of their slack and routing, and the equivalence of their routed
netlists joined it. All 26 steps passed in about 20 minutes of wall time, with the three
levels' function checks beside the layout flow. Later commits change only documents.

===========================================  ==========  ======================================
step                                         time (s)    result
===========================================  ==========  ======================================
model and scan-script tests                  2           90 passed
case currency                                47          committed cases equal the generator's
flow to placement: lane, packer, top         19, 30, 93  no stage error
top global route                             4           6 tracks over, all with free tracks
lane and packer to GDS                       113, 112    no router violation
lock, design, bench, mutants: lane           142         PARTIAL, nothing open
same: packer                                 171         PARTIAL, nothing open
same: top                                    483         PARTIAL, nothing open
equivalence, synthesized (3 levels)          58          equivalent
equivalence, placed and routed partitions    51          equivalent
early sign-off: lane, packer, top            52, 83, 153 PARTIAL, nothing failed
slack and routing: lane, packer              59, 135     PARTIAL, both pass
floorplan and scan check                     7           passed
scan shift and capture (3 levels)            37          every compared bit matched
four-state reset                             0           no unknown control output
===========================================  ==========  ======================================

Not run in CI: the whole sign-off of each level, IR drop, the top's clock tree and routing.
