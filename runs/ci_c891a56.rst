Continuous integration at c891a56
=================================

``.ci/run`` ran from a clean clone of ``c891a56`` with an empty home folder, on this machine's 15
cores (14 in the CI's budget) and 47 GB, with nothing else running. All 51 steps passed in
1,594 s (26.6 minutes). The CI of the landing of ``e1940cb``, with the same steps and schedule, had
taken 2,757 s on the CI's own machine, against the aim of 30 minutes. This run is the first with
each step's CPU time and peak memory (``79f7ca9``), read to find where the time goes.

Each step's start, wall time, reserved cores, CPU time, peak memory, and the time it stood ready
but held back by cores, memory or a lock::

           start     wall  threads       CPU   peak GB    held  step
    pass        0 s      17 s        8       52 s       0.7      0 s  flow-pbc_packer
    pass       17 s       3 s        1        3 s       0.0     17 s  model-tests
    pass       20 s       4 s        1        4 s       0.4     20 s  gds-merge-fails-on-bad-input
    pass       17 s      11 s        8       32 s       0.6     17 s  flow-pbc_lane
    pass       17 s      37 s        1       37 s       0.0     17 s  cases-current
    pass       28 s      65 s        4      179 s       1.2      0 s  flow-pbc_lane-routed
    pass       93 s      13 s        4       13 s       0.5      0 s  flow-pbc_lane-views
    pass       93 s      19 s        2       19 s       0.5      0 s  flow-pbc_lane-to-gds
    pass       17 s     109 s        4      323 s       1.5      0 s  flow-pbc_packer-routed
    pass      125 s      20 s        4       20 s       0.6      0 s  flow-pbc_packer-views
    pass      146 s      28 s        4       74 s       0.9      0 s  flow-pbc
    pass      174 s       5 s        4        9 s       0.8      0 s  flow-pbc-global-route
    pass      112 s     121 s        2      179 s       0.6     84 s  early-pbc_lane
    pass      233 s      30 s        2       30 s       0.5    108 s  flow-pbc_packer-to-gds
    pass      179 s     101 s        4      301 s       2.7      0 s  flow-pbc-routed
    pass      106 s     198 s        4      525 s       1.1    106 s  signoff-pbc_packer-lock-design-bench-mutants
    pass      304 s      94 s        2       94 s       1.2     25 s  flow-pbc-to-gds
    pass      398 s      10 s        1       10 s       0.3    224 s  floorplan-check
    pass      408 s      15 s        2       15 s       0.3    234 s  floorplan-check-fails-on-bad-input
    pass      263 s     231 s        2      336 s       0.9    247 s  early-pbc_packer
    pass       28 s     687 s        4     2181 s       2.1     28 s  signoff-pbc-lock-design-bench-mutants
    pass      714 s     134 s        4      416 s       1.0    714 s  signoff-pbc_lane-lock-design-bench-mutants
    pass      849 s       0 s        4        1 s       0.1    849 s  reset-four-state
    pass      849 s      10 s        4       33 s       0.4    849 s  index-simulation
    pass      859 s       8 s        4       14 s       0.7    859 s  eco-source
    pass      423 s     460 s        2      681 s       1.4    249 s  early-pbc
    pass      883 s       0 s        4        1 s       0.1     17 s  reset-four-state-eco
    pass      884 s       9 s        4       32 s       0.4     17 s  reset-edge-rtl
    pass      893 s      19 s        4       51 s       1.7    614 s  eco-pbc
    pass      304 s     617 s        6     2532 s       8.6     25 s  signoff-pbc-slack-routing
    pass      921 s      26 s        4       59 s       1.4     54 s  equivalence-pbc_eco
    pass      912 s     105 s        2      105 s       1.2      0 s  eco-pbc-to-gds
    pass     1018 s      24 s        1       24 s       0.3     70 s  reset-stage-check
    pass     1042 s      19 s        1       19 s       0.6    129 s  floorplan-check-eco
    pass      947 s     173 s        4      605 s       4.8    854 s  signoff-pbc_lane-slack-routing
    pass     1121 s      54 s        4       83 s       0.7    173 s  equivalence-routed-pbc_eco
    pass     1175 s       6 s        4       10 s       0.5    263 s  reset-edge-netlist
    pass     1181 s      11 s        4       26 s       0.8   1154 s  equivalence-pbc_lane
    pass     1192 s      11 s        4       23 s       0.9   1176 s  equivalence-pbc_packer
    pass     1203 s      22 s        4       48 s       1.5   1029 s  equivalence-pbc
    pass     1225 s       9 s        4       23 s       0.8   1197 s  equivalence-placed-pbc_lane
    pass     1234 s      10 s        4       21 s       0.9   1218 s  equivalence-placed-pbc_packer
    pass      921 s     331 s        4     1203 s       5.8    796 s  signoff-pbc_packer-slack-routing
    pass     1244 s      10 s        4       22 s       0.7   1132 s  equivalence-routed-pbc_lane
    pass     1252 s      10 s        4       22 s       1.0    989 s  equivalence-routed-pbc_packer
    pass     1254 s      23 s        4       49 s       1.4    856 s  equivalence-routed-pbc
    pass     1263 s      45 s        4       69 s       0.8    983 s  scan-simulation
    pass     1277 s      31 s        4       48 s       0.8    365 s  scan-simulation-eco
    pass     1308 s      29 s        8      104 s       1.7   1029 s  flat-timing
    pass     1338 s       3 s        1        3 s       0.1      0 s  target-checks
    pass      867 s     727 s        4     2280 s       2.5      0 s  signoff-pbc_eco-lock-design-bench-mutants
    51 passed, 0 failed in 1594 s

What it shows
-------------

- The steps kept 13,043 s of CPU busy, 58% of the 18,028 core-seconds that they reserved: the
  function checks used about 3 of their 4 cores, the early sign-off runs 1.5 of 2, the GDS merges
  and view writers 1 of 2 or 4, the top's slack and routing 4.1 of 6. With these reservations no
  schedule could end before 18,028 / 14 = 1,288 s.
- The longest chain is the packer's layout, the top's layout and the top's ``slack,routing``
  (0 to 921 s). The run ended later, at 1,594 s, on the ECO's function check, which started at
  867 s: it waited for the lane's function check, which waited 714 s for four free cores while
  steps of one and two cores kept passing it, and for ``eco-source``, which waited 859 s the same
  way.
- On 8 cores the same schedule, simulated with these times (a model that starts each step as
  ``scripts/ci.py`` does and gives it the measured time), ends at 2,703 s, within 2% of the CI's
  2,757 s; on 14 it gives this run's 1,594 s. The CI's machine is therefore taken to have 8 cores
  at about this machine's speed. On 8 cores the CPU time alone needs 13,043 / 8 = 1,630 s, so
  no schedule reaches 30 minutes there with much to spare.

What changed (``6749e36``)
--------------------------

- Each step reserves the cores that it kept busy here (CPU time over wall time, rounded; the
  top's ``slack,routing`` one more, as the longest chain's last step).
- Ready steps start by the length of the chain behind them, counting steps that share a lock as
  one after another, instead of in the list's order.
- The longest chain's next step keeps room: other steps leave its cores free.
- A step that does not fit keeps its locks from the steps after it, and the first such step
  keeps its cores from those that would outlast the moment the running steps are expected to
  free them.
- The ECO's function check no longer waits for the lane's; nothing it reads comes from it.

Simulated with this run's times, the new schedule ends at 1,140 s on 14 cores and 1,886 s on 8.

The run of 6749e36
------------------

``.ci/run`` from a clean clone of ``6749e36`` on the same 15 cores, nothing else running: all 51
steps passed in 1,229 s (20.5 minutes), 365 s less than before. The longest steps ran slower
than in the run before (the top's function check 820 s against 687, its ``slack,routing`` 631
against 617), with more of them side by side. The partitions' ``slack,routing`` stood ready but
held back for 667 and 758 s, by cores and by the 40 GB memory budget, which the reservations
filled from 347 s while the steps used a fraction of it (the top's early sign-off reserved 8 GB
and peaked at 1.4). Memory reservations now follow the measured peaks (``17bb81d``)::

           start     wall  threads       CPU   peak GB    held  step
    pass        0 s       8 s        2       11 s       0.7      0 s  eco-source
    pass        0 s      14 s        3       29 s       0.6      0 s  flow-pbc_lane
    pass        0 s      24 s        3       51 s       0.7      0 s  flow-pbc_packer
    pass       24 s      39 s        1       39 s       0.0     24 s  cases-current
    pass       63 s       4 s        1        4 s       0.4     63 s  gds-merge-fails-on-bad-input
    pass       68 s       3 s        1        3 s       0.0     68 s  model-tests
    pass       71 s       0 s        1        0 s       0.1     71 s  reset-four-state
    pass       71 s       0 s        1        0 s       0.1     63 s  reset-four-state-eco
    pass       14 s      89 s        3      207 s       1.2      0 s  flow-pbc_lane-routed
    pass      103 s      12 s        1       12 s       0.5      0 s  flow-pbc_lane-views
    pass       24 s     129 s        3      315 s       1.5      0 s  flow-pbc_packer-routed
    pass      154 s      22 s        1       22 s       0.6      0 s  flow-pbc_packer-views
    pass      175 s      33 s        3       74 s       0.9      0 s  flow-pbc
    pass      209 s       6 s        2        8 s       0.8      0 s  flow-pbc-global-route
    pass      214 s     131 s        3      322 s       2.7      0 s  flow-pbc-routed
    pass      103 s     243 s        3      533 s       1.0    103 s  signoff-pbc_packer-lock-design-bench-mutants
    pass      347 s      34 s        1       34 s       0.5    193 s  flow-pbc_packer-to-gds
    pass      380 s      18 s        1       18 s       0.5    277 s  flow-pbc_lane-to-gds
    pass      399 s     184 s        1      184 s       0.6    385 s  early-pbc_lane
    pass      347 s     344 s        1      344 s       0.9    322 s  early-pbc_packer
    pass        0 s     820 s        3     2210 s       2.0      0 s  signoff-pbc-lock-design-bench-mutants
    pass       24 s     818 s        3     2213 s       2.4     16 s  signoff-pbc_eco-lock-design-bench-mutants
    pass      843 s      19 s        3       43 s       1.6    498 s  eco-pbc
    pass      345 s     631 s        5     2617 s       8.6      0 s  signoff-pbc-slack-routing
    pass      347 s     692 s        1      691 s       1.4    138 s  early-pbc
    pass     1038 s      33 s        2       56 s       1.3   1030 s  equivalence-pbc_eco
    pass      976 s      98 s        1       98 s       1.2    115 s  eco-pbc-to-gds
    pass      862 s     214 s        3      599 s       4.8    758 s  signoff-pbc_lane-slack-routing
    pass      976 s     102 s        1      102 s       1.2    577 s  flow-pbc-to-gds
    pass     1076 s      28 s        2       47 s       1.2    867 s  equivalence-pbc
    pass     1071 s      54 s        2       67 s       0.8    726 s  scan-simulation
    pass     1076 s      56 s        2       73 s       0.7      5 s  equivalence-routed-pbc_eco
    pass      976 s     169 s        3      433 s       0.9    976 s  signoff-pbc_lane-lock-design-bench-mutants
    pass      820 s     339 s        4     1223 s       5.8    667 s  signoff-pbc_packer-slack-routing
    pass     1145 s      16 s        2       27 s       0.7   1131 s  equivalence-pbc_lane
    pass     1161 s       9 s        3       24 s       0.4   1161 s  index-simulation
    pass     1125 s      46 s        4      117 s       1.7    780 s  flat-timing
    pass     1159 s      16 s        2       26 s       0.8   1134 s  equivalence-pbc_packer
    pass     1172 s       4 s        1        4 s       0.1      0 s  target-checks
    pass     1132 s      47 s        2       69 s       0.8    271 s  scan-simulation-eco
    pass     1145 s      36 s        2       58 s       1.2     67 s  equivalence-routed-pbc
    pass     1172 s      10 s        4       33 s       0.4   1163 s  reset-edge-rtl
    pass     1171 s      16 s        2       26 s       0.7    772 s  equivalence-routed-pbc_lane
    pass     1175 s      15 s        2       24 s       0.9   1150 s  equivalence-placed-pbc_packer
    pass     1181 s      16 s        1       16 s       0.3    973 s  floorplan-check-fails-on-bad-input
    pass     1186 s      12 s        3       27 s       0.7   1172 s  equivalence-placed-pbc_lane
    pass     1180 s      21 s        1       21 s       0.3    108 s  reset-stage-check
    pass     1190 s      15 s        2       24 s       0.9    810 s  equivalence-routed-pbc_packer
    pass     1197 s      11 s        1       11 s       0.3    989 s  floorplan-check
    pass     1201 s      20 s        1       20 s       0.6    339 s  floorplan-check-eco
    pass     1221 s       9 s        2       13 s       0.6    359 s  reset-edge-netlist
    51 passed, 0 failed in 1229 s

The run of 17bb81d on 8 cores
-----------------------------

``.ci/run`` from a clean clone of ``17bb81d``, started under ``taskset -c 0-7`` so that the CI saw 8
cores, as its own machine is taken to have: all 51 steps passed in 2,094 s (34.9 minutes). From
1,100 s on, a sign-off run of release 1.0's top ran on the other seven cores (``runs/signoff_6.rst``),
so the last thousand seconds shared the machine's memory with it. The model of the old schedule
gave 2,703 s on 8 cores, and the CI's own run of that schedule took 2,757 s.

The steps used 13,456 s of CPU, so 8 cores need at least 1,682 s for them however they are
packed; the run kept its cores 80% busy. The aim of 30 minutes (1,800 s) is therefore out of
reach on 8 cores unless the steps themselves take less CPU. The largest are the top's
``slack,routing`` (2,628 s), the function checks of ``pbc`` and ``pbc_eco`` (2,274 and 2,207 s,
mostly mutants) and the packer's ``slack,routing`` (1,153 s), all runs of the sign-off command.
A change to the rule that keeps room for the longest chain (count the cores its running steps
will free) gave 2,090 s in the model against 2,095 s, and was not kept::

           start     wall  threads       CPU   peak GB    held  step
    pass        0 s      17 s        3       35 s       0.6      0 s  flow-pbc_lane
    pass        0 s      31 s        3       65 s       0.7      0 s  flow-pbc_packer
    pass       17 s      95 s        3      220 s       1.2      0 s  flow-pbc_lane-routed
    pass      112 s       5 s        1        5 s       0.4    112 s  gds-merge-fails-on-bad-input
    pass      116 s       3 s        1        3 s       0.0    116 s  model-tests
    pass      112 s       9 s        2       12 s       0.7    112 s  eco-source
    pass      112 s      12 s        1       12 s       0.5      0 s  flow-pbc_lane-views
    pass      124 s       0 s        1        0 s       0.1    124 s  reset-four-state
    pass      124 s       0 s        1        0 s       0.1      4 s  reset-four-state-eco
    pass       31 s     137 s        3      334 s       1.5      0 s  flow-pbc_packer-routed
    pass      168 s      22 s        1       22 s       0.6      0 s  flow-pbc_packer-views
    pass      190 s      35 s        3       77 s       0.9      0 s  flow-pbc
    pass      225 s       6 s        2        8 s       0.8      0 s  flow-pbc-global-route
    pass      230 s     126 s        3      309 s       2.7      0 s  flow-pbc-routed
    pass      121 s     818 s        3     2207 s       2.4      0 s  signoff-pbc_eco-lock-design-bench-mutants
    pass      357 s     635 s        5     2628 s       8.6      0 s  signoff-pbc-slack-routing
    pass      992 s     332 s        4     1153 s       5.8    824 s  signoff-pbc_packer-slack-routing
    pass     1324 s      20 s        3       43 s       1.6    968 s  eco-pbc
    pass     1344 s     254 s        3      556 s       1.0   1344 s  signoff-pbc_packer-lock-design-bench-mutants
    pass     1324 s     369 s        1      369 s       0.9   1293 s  early-pbc_packer
    pass      992 s     726 s        1      725 s       1.4    767 s  early-pbc
    pass     1694 s      37 s        1       37 s       0.5   1526 s  flow-pbc_packer-to-gds
    pass     1718 s      21 s        1       21 s       0.5   1606 s  flow-pbc_lane-to-gds
    pass      938 s     853 s        3     2274 s       2.4    938 s  signoff-pbc-lock-design-bench-mutants
    pass     1598 s     241 s        3      681 s       4.8   1487 s  signoff-pbc_lane-slack-routing
    pass     1840 s      27 s        2       45 s       1.2   1719 s  equivalence-pbc_eco
    pass     1792 s      93 s        1       93 s       1.2     52 s  flow-pbc-to-gds
    pass     1867 s      54 s        2       67 s       0.8   1510 s  scan-simulation
    pass     1885 s      37 s        1       37 s       0.0   1885 s  cases-current
    pass     1840 s      91 s        1       91 s       1.2    100 s  eco-pbc-to-gds
    pass     1792 s     176 s        3      425 s       1.0   1792 s  signoff-pbc_lane-lock-design-bench-mutants
    pass     1792 s     193 s        1      192 s       0.6   1775 s  early-pbc_lane
    pass     1931 s      57 s        2       73 s       0.7     64 s  equivalence-routed-pbc_eco
    pass     1968 s      46 s        4      119 s       1.7   1611 s  flat-timing
    pass     1985 s      44 s        2       70 s       1.3     99 s  equivalence-routed-pbc
    pass     2014 s      16 s        2       25 s       0.8   1983 s  equivalence-pbc_packer
    pass     2014 s      19 s        2       31 s       0.7   1997 s  equivalence-pbc_lane
    pass     1988 s      52 s        2       69 s       0.8    644 s  scan-simulation-eco
    pass     2033 s      11 s        3       29 s       0.5   2033 s  index-simulation
    pass     2043 s       4 s        1        4 s       0.1     29 s  target-checks
    pass     2040 s      15 s        2       25 s       0.9   2009 s  equivalence-placed-pbc_packer
    pass     2043 s      17 s        2       28 s       0.7    304 s  equivalence-routed-pbc_lane
    pass     2040 s      22 s        1       22 s       0.3    173 s  reset-stage-check
    pass     2029 s      36 s        2       58 s       1.2   1804 s  equivalence-pbc
    pass     2055 s      16 s        2       26 s       0.8    325 s  equivalence-routed-pbc_packer
    pass     2065 s      11 s        4       38 s       0.4   1944 s  reset-edge-rtl
    pass     2062 s      20 s        1       20 s       0.6    718 s  floorplan-check-eco
    pass     2065 s      19 s        1       19 s       0.3   1840 s  floorplan-check-fails-on-bad-input
    pass     2076 s      14 s        3       30 s       0.7   2059 s  equivalence-placed-pbc_lane
    pass     2082 s       9 s        2       13 s       0.6    738 s  reset-edge-netlist
    pass     2084 s      11 s        1       11 s       0.3   1859 s  floorplan-check
    51 passed, 0 failed in 2094 s
