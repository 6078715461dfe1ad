Release 2.0: macro clock power estimate
=======================================

In release 1.1 every clock pin of the 46 macros is a sink of ``clk`` and toggles in every cycle.
The macro models charge 1.345 pJ on each edge of a clock pin, so each of the 81 pins (14 a lane,
11 in the packer) draws 3.229 mW at 833 ps whether its port is used or not. Release 2.0 puts a
clock gate (``ICGx4_ASAP7_75t_L``) on each pin, open in the cycles that access its port, and the
read ports are to be opened only in the cycles whose data is used. This record estimates the
workload power of release 2.0 from the activity of release 1.1's RTL, before any gated build, and
proposes the power goals of the release. The counts and figures come from ``make
power-estimate ACTIVITY_COMMIT=ee9d3ed``, which counts release 1.1's RTL and also writes
``tests/power/gate_counts.tsv``.

Activity on the workload
------------------------

The workload run is 5,179 cycles long, from time 0 to the end, as sign-off's power check takes
it. A read is used when its consumer takes the data: in stage 2 of a lane for the vertex and edge
tables, unless the triangle starts a block (its lookups are forced to miss) or follows a start
by two cycles (the start's flush masks every word read in that cycle), in the next cycle for
the history ring (``checking``) and the vertex list (``read_pending``), and for the packer's
staging buffer only for the rows up to the word's last row. Every header buffer read is loaded by
its reader. Counts of lane 0 and the packer:

================================  ====  ======  =====  ======
port                              pin   reads   used   writes
================================  ====  ======  =====  ======
``u_vertex.g_copy[0].u_ram``      rclk  4,020   3,984
``u_vertex.g_copy[0].u_ram``      wclk                 1,209
``u_vertex.g_copy[1].u_ram``      rclk  2,010   1,992
``u_vertex.g_copy[1].u_ram``      wclk                 1,209
``u_edge.g_bank[0].g_copy[0]``    rclk  1,995   1,973
``u_edge.g_bank[0].g_copy[0]``    wclk                 2,277
``u_edge.g_bank[0].g_copy[1]``    rclk  997     986
``u_edge.g_bank[0].g_copy[1]``    wclk                 2,277
``u_edge.g_bank[1].g_copy[0]``    rclk  2,025   2,011
``u_edge.g_bank[1].g_copy[0]``    wclk                 2,310
``u_edge.g_bank[1].g_copy[1]``    rclk  1,013   1,006
``u_edge.g_bank[1].g_copy[1]``    wclk                 2,310
``u_confirm.u_ring``              clk   1,700   1,700  2,010
``u_list.u_list``                 clk   607     607    607
packer ``g_lane[0]`` staging      rclk  1,844   1,810
packer ``g_lane[0]`` staging      wclk                 1,810
packer ``g_lane[1]`` staging      rclk  1,828   1,808
packer ``g_lane[1]`` staging      wclk                 1,808
packer ``g_lane[2]`` staging      rclk  1,828   1,797
packer ``g_lane[2]`` staging      wclk                 1,797
packer ``g_lane[3]`` staging      rclk  1,832   1,794
packer ``g_lane[3]`` staging      wclk                 1,794
packer ``g_lane[4]`` staging      rclk  1,816   1,792
packer ``g_lane[4]`` staging      wclk                 1,792
packer ``u_header.u_buffer``      clk   44      44     44
================================  ====  ======  =====  ======

Lane 0 took 2,010 triangles in 9 blocks. Its 14 pins are accessed in 39.4% of their pin cycles,
and the other lanes in 39.0% to 39.2%. A lane holds no open block (from the issue of its start
record to the issue of the record that ends the block) in about a fifth of the cycles, since the
workload keeps four blocks open on five lanes. The other cases were counted the same way:

==================  ======  ======  ======  ======  ======  ======
case                cycles  lane 0  lane 1  lane 2  lane 3  lane 4
==================  ======  ======  ======  ======  ======  ======
``workload``        5,179   1,062   1,078   1,071   1,079   1,079
``reset_mid``       1,637   489     594     692     776     818
``credits_scarce``  63,534  41,117  46,786  42,999  49,448  51,975
``credits_bursty``  1,744   243     271     277     476     393
==================  ======  ======  ======  ======  ======  ======

Every lane is idle for some cycles in each of them, so the gate checks see closed gates on idle
lanes as well as on busy ones.

Energies
--------

The macro clock pins of ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeram7_256x32`` and
``fakeram7_128x64`` charge 1.345 pJ on each rise and each fall, flat over their slew index (9 to
227 ps), which gives 2.690 pJ a cycle. The gate's own energy is read from the TT LVT sequential
library with its clock input at 36.1 ps (the worst sink slew of the lanes' trial tree at TT,
``runs/pbc_lane_cts_1.rst``) and its output into 25 fF (one macro pin, wire left out):

===================================  =========  ==========================================
cycle of ``ICGx4_ASAP7_75t_L``       energy     tables
===================================  =========  ==========================================
closed                               0.459 fJ   ``CLK`` rise and fall, ``!ENA * !SE``
open                                 2.346 fJ   ``CLK`` fall, and ``GCLK`` fall from ``CLK``
                                                at 36.1 ps and 25 fF, ``ENA``
===================================  =========  ==========================================

Each pin's ``BUFx16f_ASAP7_75t_L`` drew about 24 uW in release 1.1's sign-off and goes away,
since the gate takes its place.

Estimate
--------

Per pin, release 1.1 is the clock pin and its buffer, and release 2.0 the pin in its open cycles
plus the gate cell. Lane 0 and the packer (``make power-estimate`` writes every lane):

================================  ====  ========  =====  ========  =========  ============  ==============  ========
port                              pin   accessed  gated  1.1 (mW)  gate (mW)  qualify (mW)  gate cell (uW)  2.0 (mW)
================================  ====  ========  =====  ========  =========  ============  ==============  ========
u_confirm.u_ring                  clk   3710      3710   3.253     0.916      0.000         2.2             2.315
u_edge.g_bank[0].g_copy[0].u_ram  rclk  1995      1973   3.253     1.985      0.014         1.4             1.232
u_edge.g_bank[0].g_copy[0].u_ram  wclk  2277      2277   3.253     1.810      0.000         1.5             1.421
u_edge.g_bank[0].g_copy[1].u_ram  rclk  997       986    3.253     2.608      0.007         1.0             0.616
u_edge.g_bank[0].g_copy[1].u_ram  wclk  2277      2277   3.253     1.810      0.000         1.5             1.421
u_edge.g_bank[1].g_copy[0].u_ram  rclk  2025      2011   3.253     1.967      0.009         1.4             1.255
u_edge.g_bank[1].g_copy[0].u_ram  wclk  2310      2310   3.253     1.789      0.000         1.6             1.442
u_edge.g_bank[1].g_copy[1].u_ram  rclk  1013      1006   3.253     2.598      0.004         1.0             0.628
u_edge.g_bank[1].g_copy[1].u_ram  wclk  2310      2310   3.253     1.789      0.000         1.6             1.442
u_list.u_list                     clk   1214      1214   3.253     2.472      0.000         1.1             0.758
u_vertex.g_copy[0].u_ram          rclk  4020      3984   3.253     0.723      0.022         2.3             2.486
u_vertex.g_copy[0].u_ram          wclk  1209      1209   3.253     2.475      0.000         1.1             0.755
u_vertex.g_copy[1].u_ram          rclk  2010      1992   3.253     1.976      0.011         1.4             1.244
u_vertex.g_copy[1].u_ram          wclk  1209      1209   3.253     2.475      0.000         1.1             0.755
packer g_lane[0] u_staging        rclk  1844      1810   3.253     2.079      0.021         1.3             1.130
packer g_lane[0] u_staging        wclk  1810      1810   3.253     2.101      0.000         1.3             1.130
packer g_lane[1] u_staging        rclk  1828      1808   3.253     2.089      0.012         1.3             1.129
packer g_lane[1] u_staging        wclk  1808      1808   3.253     2.102      0.000         1.3             1.129
packer g_lane[2] u_staging        rclk  1828      1797   3.253     2.089      0.019         1.3             1.122
packer g_lane[2] u_staging        wclk  1797      1797   3.253     2.109      0.000         1.3             1.122
packer g_lane[3] u_staging        rclk  1832      1794   3.253     2.087      0.024         1.3             1.120
packer g_lane[3] u_staging        wclk  1794      1794   3.253     2.111      0.000         1.3             1.120
packer g_lane[4] u_staging        rclk  1816      1792   3.253     2.097      0.015         1.3             1.119
packer g_lane[4] u_staging        wclk  1792      1792   3.253     2.112      0.000         1.3             1.119
packer u_header.u_buffer          clk   88        88     3.253     3.174      0.000         0.6             0.055
================================  ====  ========  =====  ========  =========  ============  ==============  ========

The level figures start from release 1.1's sign-off (lane 76.29 mW, packer 67.77 mW, strip
471.4 mW) and take each measure in turn. The top's own cells draw 471.4 - 5 x 76.29 - 67.77 =
22.18 mW, which stays. Every lane copy starts from 76.29 mW, and the strip takes each lane's own
counts:

===================  ===========  ===========  ==========
measure              lane 0 (mW)  packer (mW)  strip (mW)
===================  ===========  ===========  ==========
release 1.1          76.29        67.77        471.40
gate per pin         -27.39       -24.15       -161.64
read qualification   -0.07        -0.09        -0.42
clock gate cells     +0.02        +0.01        +0.11
pin buffers removed  -0.34        -0.26        -1.94
estimate             48.51        43.28        307.51
===================  ===========  ===========  ==========

Lanes 1 to 4 come to 48.41, 48.40, 48.39 and 48.34 mW. Sign-off's power check at the top counts
every lane copy at its own run's figure, which is that of ``dut.g_lane[0].u_lane``: in release
1.1, 22.18 + 5 x 76.29 + 67.77 mW gives its 471.4 mW. Counted that way the estimate is
22.18 + 5 x 48.51 + 43.28 = 308.0 mW. The strip saves 34.8%, almost all of it
from gating each pin by its port's access. Qualifying the reads saves only 0.42 mW on the
workload: the only reads whose data is dropped are the lookups of a block's first triangle and
of the triangle behind it (18 of 2,010 triangles in lane 0) and staging rows past a word's last
row (34 of 1,844 reads in the packer's lane 0).

The first estimate (``fc934db``) counted the lookups of the triangle behind a start as used and
gave 307.67 mW. The gate checks found the qualified read enables of the gated RTL closed in those
cycles, and a second reading of stage 2 agreed with them: with ``flush`` high, a way is either
written by a pending insert or reads as invalid, so the macro word is never taken. The
definition in the activity count was corrected and ``tests/power/gate_counts.tsv`` regenerated
(``make power-estimate ACTIVITY_COMMIT=ee9d3ed``).

Goals
-----

The estimate saves more than 15%, so the strip's goal is the estimate's figure as sign-off
counts it (308.0 mW, five copies of lane 0), rounded up to 0.1 mW, and not the 400 mW ceiling.
Each partition's goal is its estimate, rounded up to 0.1 mW.

=========================  ========  ========
level                      1.1       goal
=========================  ========  ========
lane, ``dut.g_lane[0]``    76.3 mW   48.6 mW
packer, ``dut.u_packer``   67.8 mW   43.3 mW
strip                      471.4 mW  308.1 mW
=========================  ========  ========

The expected open cycles of every gate on the workload, which the gate checks compare exactly,
are the accessed cycles after qualification: writes, and for read ports the used reads
(``tests/power/gate_counts.tsv``, 81 rows).

Left out and unchecked
----------------------

- Only the macro clock pins, their gates and their buffers are estimated. The gated net's own
  switching (25 fF a pin, about 15 uW at full rate), the enable pin and leakage of the gate, and
  the wiring of ``scan_en`` to the wrappers are left out, and the rest of each level is taken to
  stay at its release 1.1 figure.
- The estimate has not been compared with a gated build's sign-off.
- A finer rule was measured with a scratch bind that is not kept: a lookup's macro word decides
  nothing when both ways of its vertex set (or its edge entry) are invalid or written by a
  pending insert. Of lane 0's 5,976 vertex lookups left after qualification only 4,131 depend on
  the macro word, and of its 5,976 edge lookups 2,457. Gating those reads too would save a
  further 3.3 mW in lane 0 and 16.8 mW over the strip, but the rule depends on the table state
  two cycles after the read and is not proposed here.
