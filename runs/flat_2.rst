Flat timing of the routed strip (flow at 3c7e6e9, RTL at 87655eb)
=================================================================

Built with ``make gds gds-pbc flat-timing check-targets`` from commit 3c7e6e9. An earlier build
of the same day's flow was built a second time from synthesis, after a comment in the top's port
constraints changed, and came out the same to the last figure of its summary and tree report; the
partitions' routed DEF files of two builds in separate folders are byte for byte the same.

Four changes since run ``flat_1`` moved the figures. Each partition now places buffers ahead of
its tree's root, because the routed lane read 195 ps from its clock pin in the strip against the
published 245 ps. The top's scan reorder no longer moves a buffer that also drives logic, which
had made the routed top unequal to its RTL, and it renames the nets that kept a scan_out port's
name. The ECO takes ends with a narrow window between setup and hold one step at a time, output
ports included.

==================================  ============  ============  ================
figure, at SS unless named          ``flat_1``    ``flat_2``    target
==================================  ============  ============  ================
lane insertion from its pin         195 ps        245.5-246.7   245 within 15
packer insertion from its pin       237 ps        252.4 ps      245 within 15
trunk to the partition pins         338-347 ps    337.6-349.7   at most 300
mean arrival, strip                 580.0 ps      599.3 ps      plan 545
mean arrival, top registers         596.0 ps      612.2 ps
latest sink                         613.6 ps      632.4 ps      at most 650
skew, SS and FF                     68.6, 56.6    61.8, 64.0    at most 120
setup, func                         +28.6 ps      +0.3 ps       0
hold, func, FF                      +4.2 ps       +2.6 ps       0
boundary hold, worst of 22 hops     met           +27.3 ps FF   0
==================================  ============  ============  ================

The partitions now hold their published figure, but the trunk stays over its limit. The top's own
29,000 registers set the arrival that the tree builder matches, and they sit behind 13 levels of
its tree. Two intermediate builds of the day put the partition pins at 299 to 317 ps with the top's
registers at 575 ps, and one at 338.7 to 353.3 ps, so the top's tree moves by up to 40 ps between
builds with small changes of placement. The trunk stands in ``scripts/targets.pending``.

In the intermediate build before 3c7e6e9, flat setup at SS was -15.9 ps on the L2 outputs, whose
registers sit behind the output clock gate at 643 ps. The top's ECO had stopped on them, since an
output port has no instance pin to put a delay cell before. With that mended, the pending row for
flat setup matched no miss and ``make check-targets`` failed on it, as a stale row must, and the
row was removed.

::

    mode func corner SS
    setup worst 0.3 ps total 0.0 ps
    hold worst 19.8 ps total 0.0 ps
    hold out of u_packer: 63.1 ps u_packer/u_output.wr_data[47]$_DFF_P_/QN -> u_write_stage.g_pipe.g_data.data_q[0][82]$_DFF_P_/D
    insertion top                  pins  29323 min  595.3 mean  612.2 max  632.4 spread   37.1 ps
    insertion u_packer             pins  13497 min  580.2 mean  592.7 max  607.9 spread   27.7 ps
    insertion all                  pins  71255 min  570.5 mean  599.3 max  632.4 spread   61.8 ps

    mode func corner FF
    setup worst 198.4 ps total 0.0 ps
    hold worst 2.6 ps total 0.0 ps
    insertion all                  pins  71255 min  365.3 mean  390.0 max  429.3 spread   64.0 ps

    mode shift corner SS: setup worst 276.5 ps, hold worst 19.8 ps
    mode shift corner FF: setup worst 539.3 ps, hold worst 2.6 ps

``make check-targets``: insertion, skew, the partitions' insertion, setup, hold and boundary
hold, hold-cell share (2.96% top, 5.30% lane, 4.58% packer) and SLVT share (6.0% top, 3.5% lane,
15.5% packer) pass. The six trunk items at SS print as OPEN.
