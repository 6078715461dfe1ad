Clock spine of the top (flow at the commit of this record, partitions and top placement of release 2.0)
=======================================================================================================

Release 2.0's top tree came out a level deeper than release 1.1's with the same sinks. Run
record ``pbc_clock_cause_1`` shows why: the tree builder's depth over the top's 29,330 sinks
moves by a level, and the registers by up to 105 ps, when a single register is taken off the
clock or the other release's partition views are read. No input of the tree step carries the
level. The fix goes to that cause: the trunk becomes a spine placed by script from the die and
the partition pins alone (``flow/top/spine.tcl`` and ``flow/top/cts_spine.tcl``, chosen with
``TOP_CLOCK_TREE = spine``), and the builder only builds the local trees of the top's registers.

The spine is a ``BUFx16f`` at the clock pin and an ``INVx13`` at each partition pin and halfway
to the first lane, on M6 at double width and spacing along the corridor's middle. Every node
carries only small tap cells (``INVx4`` or ``BUFx4f``), one for each partition pin and one for
each local net of the top's gates and registers. Partition taps take pad stages of the spine's
own cell and wire, laid back and forth about the node, and every tap then takes delay cells and a
fine step, on an estimate scaled to the routed figures with an offset for each tap.

All figures below are from the top's routed database with its extracted wires, the partitions
by their timing views, before the ECO stage, without derates, at SS unless marked.

Routed spine before the targets were set
----------------------------------------

=====================================================  ===========  ===========  ==============
spine, no pads                                         packer pin   lane pins    far registers
=====================================================  ===========  ===========  ==============
``BUFx24`` taps of the spine's cell, a second stage    333.8 ps     142.4 to     567.9 ps
at the clock pin                                       (245.0 FF)   292.0 ps
the second stage at the pin taken out                  318.9 ps     155.3 to     554.2 ps
                                                       (236.2 FF)   307.7 ps
small tap cells at every node                          280.0 ps     143.4 to     526.5 ps
                                                       (207.8 FF)   274.4 ps
=====================================================  ===========  ===========  ==============

Each stage came to 35 to 38 ps routed against about 32 on the estimate. The far end (the
packer's pin with the lanes' published 246.5 ps behind it) came to 526.5 ps, so the SS target
was set at 555 ps, 28.5 ps later, inside the window of 540 to 570 ps.

Padded builds
-------------

=====================================================  =====================  =====================
pads                                                   partition pins, SS     partition pins, FF
=====================================================  =====================  =====================
86.4 um, locals padded too                             320.2 to 362.1 ps      227.5 to 249.8 ps
43.2 um                                                298.2 to 315.1 ps      198.2 to 228.1 ps
86.4 um                                                307.3 to 316.4 ps      210.1 to 230.2 ps
120 um                                                 293.6 to 313.0 ps      199.3 to 220.9 ps
=====================================================  =====================  =====================

The pin target is 308.5 ps at SS. With pads of 86.4 um every pin came within 9.1 ps of the far
tap (the packer's pin, 316.4 ps) at SS, and the top's registers to a mean of 553.2 ps
(local trees 541.0 to 564.5 ps, latest 606.8 ps), but at FF the lanes lay 9.8 to 20.1 ps
before the packer's pin. The wires have one set of resistance and capacitance at every corner,
so a wire-led stage keeps about 0.75 of its SS delay at FF and a cell about 0.55, and the taps
with fewer pads and more delay cells come early at FF. None of the three pad lengths held every
tap within 10 ps at FF.

Not done
--------

The session ended before a padded build went through the ECO stage, flat timing, sign-off and
the stability pair of placement densities 0.85 and 0.86. The last build, with the ports timed
from the published targets, missed setup at SS by 145 ps after routing, and that change of the
port constraints was taken back unmeasured. The flow therefore stays on the tree builder
(``TOP_CLOCK_TREE = builder``), and release 2.0's figures stand.
