Lane rows at the starting utilization
=====================================

The requirements set a starting utilization of 63%, and ``check_floorplan.py`` holds each site's
rows to it within one point. The lane keeps release 2.0's width of 84.24 um, since the strip's
outline is fixed by its placed neighbours and its die area is a sign-off limit, and its rows
start at 68.1% after release 2.1's code-bus repair (4,286.0 um2 of cells, counting each
flip-flop as ``SDFHx1``, in 6,291.5 um2 of rows). At 64.0% the rows hold 4,026.6 um2, so the
lane would need 259 um2 (6.0%) fewer cells, or 3.4 um more width (17 um over five lanes).

Three attempts were made at the floorplan stage (``make build/pbc_lane/floorplan/floorplan.odb``
and the packer's, the figures from each stage's log). The distributor region's figure is
worked out from the build of ``2202333`` (139.48 um wide, 12,018.3 um2 of cells in 19,119.9
um2 of rows, 62.9%), not laid out.

=====================================================  ========  =========  ========
attempt                                                width     cells      rows
                                                       (um)      (um2)
=====================================================  ========  =========  ========
lane of ``f8ee525``, as built                          84.240    4,291.4    68.2%
1. the lane synthesized at high effort                 84.240    4,252.8    67.6%
   (``SYNTH_EFFORT_pbc_lane=high``)
2. widths split again: the packer narrowed to 64%,     84.672    4,291.4    67.7%
   the distributor region to 64% by the same rule,
   and the 3.9 um shared among the lanes on the
   0.432 um grid
   packer at that width                                125.280   7,601.5    63.9%
3. both                                                84.672    4,252.8    67.0%
=====================================================  ========  =========  ========

In attempt 2 the packer gives 1.728 um and the distributor region 2.16 um (from 62.9% to 63.9%
of its rows). The five lanes can take 0.432 um each on the grid, and the rest stays unused. No
other site has room: the packer and the distributor region were sized at 63% by the same rule
(62.8% and 62.9%), and the gaps and the 18 um corridor are the plan's.

None reaches 64%, and none was taken into the tree. The code-bus repair added 338.6 um2 to the
lane: its pack register and shifters, the read-ahead ring of four list beats and the insert
admission. The 259 um2 needed is three quarters of that, and no cut of that size that keeps
every output cycle for cycle was found. The lane's rows stay listed in
``scripts/floorplan.pending``.
