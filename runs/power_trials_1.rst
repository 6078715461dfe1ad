Lane power trials after release 2.1's repair
============================================

The lane draws 49.12 mW on the workload against its goal of 48.6 mW (run record
``signoff_10``). Three lane layouts were made from clones of ``20700cf`` with one change each,
routed and extracted by ``make build/pbc_lane/final/pbc_lane.def``, and measured by ``signoff run
signoff/pbc_lane.toml --only power``. None of the changes is in the tree.

- Shifter inputs held at zero unless the head record joins the pack (``shift_used = shifting &&
  can_join`` in ``pbc_lane_output``), so that the shifters switch only in cycles that use them.
- The lane's clock tree built with clusters of at most 40 sinks within 80 um
  (``CTS_CLUSTER_SIZE_pbc_lane=40 CTS_CLUSTER_DIAMETER_pbc_lane=80`` on make's command line), in
  place of 30 within 40 um.
- The same with clusters within 60 um.

The insertion figures below come from the lane alone at SS with its own SDC. The build of
``2202333`` reads 277.7 ps there, and 260.3 to 260.7 ps from its pin in the strip.

==============================  ========  =========  =========  ============  =========  ========
layout                          power     clock      clock      sinks at SS   spread at  setup at
                                (mW)      power      buffers    (mean, ps)    SS (ps)    SS (ps)
                                          (mW)
==============================  ========  =========  =========  ============  =========  ========
build of ``2202333``            49.12     2.70       261        277.7         34.9       +5.4
shifter inputs held at zero     49.05     2.59       229        n/a           n/a        +5.0
clusters of 40 within 80 um     48.79     2.44       195        237.6         43.6       +2.8
clusters of 40 within 60 um     48.95     2.59       222        242.9         24.4       +5.0
==============================  ========  =========  =========  ============  =========  ========

Setup is the flow's extracted figure at the end of the route stage. The held shifter inputs
saved nothing beyond the spread between layouts: the combinational power read 2.68 mW against
2.64 mW, and the clock tree came out 0.11 mW lower by chance. Larger clusters save clock buffers
and their internal power. The tree within 80 um came to 48.79 mW, but its spread is over the
plan's 40 ps, and its sinks are 40 ps earlier, which the strip would need a root delay buffer to
bring back to the published 245 ps. The tree within 60 um keeps the spread at 24.4 ps and saves
0.17 mW.

None of the trials reaches 48.6 mW, and five lanes at the best of them would leave the strip
near 309.7 mW against its goal of 308.1 mW. Both goals stay listed, and no change was taken into
the tree. The trials' timing, hold and sign-off checks other than power were not run.
