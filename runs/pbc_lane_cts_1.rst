pbc_lane, trial clock tree
==========================

A trial tree was built on the five-lane placement of the lane (row lane-3) by ``make
cts-pbc_lane``, and on the packer's placement (row packer-5) by ``make cts-pbc_packer``. The
tree uses BUFx12 throughout, with clock wires estimated on M5, and at most 30 sinks a leaf. The
macro clock pins are taken off ``clk`` before the tree is built and hung on the register tree
after it. Timing is from placement estimates, one session a corner, and hold is not repaired.

.. image:: pbc_lane_cts_1.png

Insertion
---------

Insertion is counted from the partition ``clk`` pin to every flip-flop and macro clock pin,
without derates. The clock port is driven by the BUFx2 of the constraints, and about 34 ps of
the lane's figure at SS is the wire from the pin to the root buffer.

=============================  ==========  ==========  ==========  ==========
figure                         lane SS     lane FF     packer SS   packer FF
=============================  ==========  ==========  ==========  ==========
sinks (flops and macro pins)   5,687       5,687       13,497      13,497
insertion min (ps)             229.4       128.8       235.3       131.7
insertion mean (ps)            244.0       137.8       245.9       142.5
insertion max (ps)             267.1       153.9       262.2       156.7
spread (ps)                    37.8        25.1        26.9        25.0
macro pins, mean (ps)          255.6       146.5       250.9       150.2
worst setup slack (ps)         -4.0        +80.7       +3.7        +69.6
worst hold slack (ps)          -30.5       -25.6       -31.5       -30.3
=============================  ==========  ==========  ==========  ==========

The worst clock slew at a sink at TT is 36.1 ps in the lane and 34.4 ps in the packer, against
the 60 ps limit. The lane has 240 clock buffers (57.2 um\ :sup:`2`, 14 of them beside the
macros) and the packer 633 (148.6 um\ :sup:`2`).

The lane's setup miss is one path between registers, ``s4_tri`` to ``u_list.written_ptr[7]``,
which timing repair after the tree has not yet seen. The worst hold paths run from
``scan_in`` and the other ports, whose minimum delay of 0 now counts from the mean arrival.

Macro clock pins
----------------

The first tree hung each macro clock pin on the ungated leaf net whose buffer stands nearest.
Only 18 leaves drive flops without a clock gate between, so one leaf (``clknet_leaf_36_clk``)
took six macro pins of 25 fF each over up to 53 um of wire. Its slew reached 190 ps at its own
flops and 397 ps at the edge macros, which arrived up to 190 ps after the flops::

    flops      5673  min  227.6  mean  243.7  max  295.6  spread  68.0  worst slew 189.1
    macros        8  min  273.7  mean  318.0  max  434.5  spread 160.9  worst slew 397.4

Each macro then got a buffer beside its clock pins, fed from the net that feeds the nearest
ungated leaf buffer, so that the macro is a sibling of that leaf. The flops came back to
229 to 260 ps, but a BUFx12 that drives both pins of a macro (50 fF) takes 55 ps against the
45 ps of a leaf buffer, and the macros stood 25 ps behind the flops. One buffer for each pin
halved its load, and a BUFx16f shortened its delay again. The larger buffer adds some input
load to the feeding nets, which moved the latest flops from 262 to 267 ps, but the total
spread still fell.

======================================  =========  ==========  ==========  =========
lane at SS                              on leaf    a BUFx12    a BUFx12    a BUFx16f
                                        nets       a macro     a pin       a pin
======================================  =========  ==========  ==========  =========
flop insertion, min to max (ps)         228-296    229-260     229-262     229-267
macro pin mean (ps)                     318.0      268.8       259.7       255.6
spread over all sinks (ps)              206.9      49.5        40.1        37.8
worst setup slack (ps)                  -58.4      -2.2        -1.5        -4.0
worst hold slack (ps)                   -157.6     -21.2       -34.1       -30.5
======================================  =========  ==========  ==========  =========

The first column counted only one clock pin of each two-port macro, and the others all
fourteen.

The mean is about 55 ps below the planned 300 ps. The tree has four to six levels of BUFx12
over a core of 82 by 119 um, and the clock gates stand at different levels of it, with the
builder balancing the gated branches against the free ones. The planned figure came from a
partition of 55,000 cells, and the trial does not call for a change in the tree.

Published figures
-----------------

===============  ==============  ===========  ===========  ===========
partition        target at SS    tolerance    spread       FF figure
===============  ==============  ===========  ===========  ===========
``pbc_lane``     245 ps          15 ps        38 ps        138 ps
``pbc_packer``   245 ps          15 ps        27 ps        143 ps
===============  ==============  ===========  ===========  ===========

With both partitions at 245 ps, each trunk branch may take up to 340 ps at SS under the 585 ps
mean arrival, which is more than the trunk's own limit of 300 ps.

Open
----

The figures are estimates from placement, with the macro clock pins timed from the typical
view. The lane's spread of 37.8 ps leaves 2 ps under its 40 ps share, and routing can move it.
Setup repair and hold repair were not run after the tree, and the trial databases are not
used by later stages. The tree was built from the placements at 02:49 of the lane and packer
recorded in lane-3 and packer-5, without rebuilding them, because only the tool include had
changed since.
