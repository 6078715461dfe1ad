Runs
====

``runs.csv`` has one row for each recorded run: the stage reached, setup and hold slack at SS,
the global route overflow, router DRC markers, cell and macro area, core utilization, placed
cells (taps left out) and the SLVT share. The commit is the tree that the run was built from,
and a pair names the RTL commit and the flow commit. Hold slack before the clock tree is with
ideal clocks and is not repaired. Each run that decided something has a record beside it,
named after its level and stage, with a picture of the layout.

Synthesis cell counts
---------------------

The first full synthesis of each level, at SS with LVT, RVT and SLVT cells, before the scan
swap.

==============  ==========  =========  ===========  ===========  ============  ========
level           RTL commit  cells      flip-flops   clock gates  area (um2)    SLVT
==============  ==========  =========  ===========  ===========  ============  ========
``pbc_lane``    6da14f9     22,623     5,657        305          3,488         3.0%
``pbc_packer``  d34bf78     28,782     10,415       469          5,015         1.1%
``pbc``         6da14f9     36,334     15,032       117          6,793         0.6%
==============  ==========  =========  ===========  ===========  ============  ========

The top is synthesized with the partitions as black boxes, so its count is its own logic.
Cells are standard cells, macros and partitions left out. With the packer at d34bf78 and
the rest at 6da14f9, the strip holds 4 x 22,623 + 28,782 + 36,334 = 155,608 cells after
synthesis.

Records
-------

- ``pbc_packer_place_1.rst``: first placement of the packer, its outline and timing.
- ``lanes.rst``: cell counts of the strip at two to five lanes.
- ``pbc_lane_place_1.rst``: first placements of the lane, the halo rule of the outline and
  the reset port.
