Runs
====

``runs.csv`` has one row for each recorded run: the stage reached, setup and hold slack at SS,
the global route overflow, router DRC markers, cell and macro area, core utilization, placed
cells (taps left out) and the SLVT share. The commit is the tree that the run was built from,
and a pair names the RTL commit and the flow commit. Hold slack before the clock tree is with
ideal clocks and is not repaired. Each run that decided something has a record beside it,
named after its level and stage, with a picture of the layout.
For the top the timing is that after global route, and the area counts the partitions as
macros.

Synthesis cell counts
---------------------

Each level at five lanes, synthesized at SS with LVT, RVT and SLVT cells before the scan swap,
from a clean checkout of d29ea1b (RTL as of a127423).

==============  =========  ===========  ===========  ============  ========  ============
level           cells      flip-flops   clock gates  area (um2)    SLVT      placed cells
==============  =========  ===========  ===========  ============  ========  ============
``pbc_lane``    23,116     5,673        307          3,535         0.4%      24,973
``pbc_packer``  38,815     13,486       711          6,620         0.8%      41,851
``pbc``         50,417     29,021       227          11,067        1.5%      56,839
==============  =========  ===========  ===========  ============  ========  ============

The top is synthesized with the partitions as black boxes, so its count is its own logic.
Cells are standard cells, macros, partitions and taps left out. The strip holds
5 x 23,116 + 38,815 + 50,417 = 204,812 cells after synthesis and
5 x 24,973 + 41,851 + 56,839 = 223,555 after placement. At 57d25ec, before the lane's
seed-dependent hashes and the distributor's reset fixes, the lane had 22,815 cells and the top
50,643, and the strip 203,533.

At four lanes the first full synthesis gave these counts:

==============  ==========  =========  ===========  ===========  ============  ========
level           RTL commit  cells      flip-flops   clock gates  area (um2)    SLVT
==============  ==========  =========  ===========  ===========  ============  ========
``pbc_lane``    6da14f9     22,623     5,657        305          3,488         3.0%
``pbc_packer``  d34bf78     28,782     10,415       469          5,015         1.1%
``pbc``         6da14f9     36,334     15,032       117          6,793         0.6%
==============  ==========  =========  ===========  ===========  ============  ========

Records
-------

- ``pbc_packer_place_1.rst``: first placement of the packer, its outline and timing.
- ``lanes.rst``: cell counts of the strip at two to five lanes.
- ``pbc_lane_place_1.rst``: first placements of the lane, the halo rule of the outline and
  the reset port.
- ``pbc_place_1.rst``: first top placement and global route, at four lanes.
- ``pbc_packer_place_2.rst``: the packer at five lanes and the 5:1 partition height that keeps
  its macros in two columns.
- ``pbc_lane_place_3.rst``: the lane at five lanes and the layout check's rule for cells below
  a macro.
- ``pbc_place_2.rst``: the top at five lanes and the cause of its corridor overflow.
- ``pbc_lane_cts_1.rst``: trial clock trees of the lane and the packer, the macro clock pins
  on buffers of their own, and the insertion figures published as the partitions' budgets.
- ``ci_aa47ab7.rst``: the whole continuous integration from a clean clone, with the rows
  lane-4, packer-6 and top-4 that are the current figures.
- ``pbc_lane_route_1.rst``: the lane from its tree through repair, routing and GDS, hold on
  delay cells, and the register file pins that held 337 router faults.
- ``pbc_packer_route_1.rst``: the packer from its tree to GDS, and the code input paths closed
  at SS setup and FF hold.
- ``signoff_partitions_1.rst``: the whole sign-off of both routed partitions, OPEN on the
  lane's IR drop and the packer's power and drop.
- ``ci_93a0c42.rst``: the whole continuous integration from a clean clone, with the
  partitions routed to GDS.
- ``flat_1.rst``: the first flat timing of the routed strip, with the top's tree on the
  partitions' routed views.
- ``flat_2.rst``: flat timing after the partitions' root buffers, the scan reorder fixes and the
  ECO's window steps, with the clock figures published in the plan.
- ``signoff_2.rst``: the whole sign-off of all three levels on one build, with the pictures
  ``pbc_route_1.png``, ``pbc_lane_route_2.png`` and ``pbc_packer_route_2.png``.
- ``ci_7d835d7.rst``: the whole continuous integration from a clean clone with every level
  routed to GDS, flat timing and the target checks, and the listed misses open.
- ``power_estimate.rst``: release 2.0's macro clock power estimated from the workload's port
  activity on release 1.1's RTL, and the power goals proposed from it.
- ``signoff_8.rst``: release 2.1's lane code-bus repair laid out and signed off, with the lane's
  input hold at FF missed.
- ``signoff_9.rst``: the port budgets of the flow's two-corner sessions judged as sign-off
  judges them, from a clean clone, with rows lane-rel21b, packer-rel21b and top-rel21b.
- ``signoff_10.rst``: the lane output stage's unreachable branches excluded from coverage, the
  partitions' clock spread judged by the target check, and the lane's power rise split by part,
  from a clean clone, with rows lane-rel21c, packer-rel21c and top-rel21c.
- ``power_trials_1.rst``: three lane layouts with held shifter inputs or larger clock tree
  clusters, measured for workload power against the lane's goal; none is in the tree.
- ``power_trials_2.rst``: lane layouts with larger leaves, other tree buffers, root delays and
  the table state in groups, measured for workload power and insertion, the packer's macro delay
  buffers, and why reads whose word decides nothing are not gated.
- ``lane_rows_1.rst``: three attempts at the lane's starting utilization at the floorplan stage.
- ``signoff_11.rst``: release 2.1 signed off from a clean clone, with the lane's and the strip's
  workload power under their goals, the packer's spread and the lanes' republished insertion
  met, the top's tree without ``BUFx12``, and rows lane-rel21d, packer-rel21d and top-rel21d.
