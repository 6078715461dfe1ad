Runs
====

``runs.csv`` has one row for each recorded run: the stage reached, setup and hold slack at SS,
the global route overflow, router DRC markers, cell and macro area, core utilization, placed
cells (taps left out) and the SLVT share. Hold slack before the clock tree is with ideal
clocks and is not repaired. Each run that decided something has a record beside it, named
after its level and stage, with a picture of the layout.

Synthesis cell counts
---------------------

The first full synthesis of each level, at SS with LVT, RVT and SLVT cells, before the scan
swap.

==============  ==========  =========  ===========  ===========  ============  ========
level           RTL commit  cells      flip-flops   clock gates  area (um2)    SLVT
==============  ==========  =========  ===========  ===========  ============  ========
``pbc_packer``  d34bf78     28,787     10,415       469          5,015         1.1%
==============  ==========  =========  ===========  ===========  ============  ========

Records
-------

- ``pbc_packer_place_1.rst``: first placement of the packer, its outline and timing.
