Continuous integration at aa47ab7
=================================

The whole ``make ci`` ran from a clean clone of aa47ab7 with an empty home folder, as CI runs
it. It rebuilt every level through placement and the top through global route after the
placement stage began to connect the supplies of the swapped flops (1713c0b), so these rows
replace lane-3, packer-5 and top-2 as the current figures. It took 23 minutes, with the three
levels' function checks beside the layout flow.

=====================================  =======  ==========================================
step                                   time     result
=====================================  =======  ==========================================
model and scan-script tests            2 s      90 passed
case currency                          2 s      committed cases equal the generator's
flow, lane / packer / top / route      32 / 53  placed, no stage error, no supply pin on
                                       / 225 /  no net
                                       10 s
lock, design, bench, mutants, lane     228 s    PARTIAL, mutants pass
same, packer                           304 s    PARTIAL, mutants open (listed)
same, top                              692 s    PARTIAL, mutants open (listed)
equivalence, synthesized, 3 levels     46 s     equivalent
equivalence, placed partitions         25 s     equivalent
early sign-off, lane / packer / top    67 / 108 PARTIAL, nothing failed
                                       / 191 s
floorplan and scan check               9 s      passed
scan shift and capture, 3 levels       41 s     every compared bit matched
four-state reset                       0 s      no unknown control output
=====================================  =======  ==========================================

The top's global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              650727        159397           24.50%             1 /  0 /  1
    M4              816946        322819           39.52%             1 /  0 /  3
    M6              527433        222555           42.20%             1 /  0 /  2
    Total          5414298       1197847           22.12%             3 /  0 /  6
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

The six tracks stand where the distributor region meets lane 0 (x 142) and beside the L2 pins
(x 552 and 574), on the distributor's and the L2 port's own nets. Every corridor cut carries
401 to 416 nets against 375 M4 and 263 M6 tracks that the router may fill.

Not run here: clock trees, hold repair, detailed routing and the whole sign-off run.
