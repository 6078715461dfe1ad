pbc_lane, first placements
==========================

The lane RTL was placed three times before its timing was settled: once from a copy taken
before it was committed, which set the floorplan rule for halos and hold-buffer room, once
from its first commit (6da14f9), which missed setup on the reset port, and once after the
RTL registered that reset (6bb620a, placed with the flow at c0013f6).

.. image:: pbc_lane_place_2.png

Outline and keep-outs
---------------------

The pre-commit copy gave an outline of 85.1 by 104 um by the plan's rule, row area at 63%
plus macro area. Detailed placement then failed 1,401 sites short at 74.6% of the core, after
global placement had counted 87% of its free area as taken (the log lines are in
``tools/logs/pbc_lane_place_short.txt``). The rows cut around the eight
macros by their 2 um halos hold no cells, and the placer also treated the 40% partial
blockages at the macro pin edges as full. The width now counts each macro with its halo, and
the room for hold buffers is a soft blockage 2 um deep at each pin edge, which global
placement leaves empty and later legalization may fill. Five hold buffers of 0.058
um\ :sup:`2` on each of the 971 macro input pins need 283 um\ :sup:`2`. The soft strips hold
486 um\ :sup:`2`.

==========================  ==============  ==============
figure                      first rule      halos counted
==========================  ==============  ==============
outline (um)                85.104 x 104    97.632 x 104
feasible placement density  0.87            0.67
detailed placement          failed          passed
==========================  ==============  ==============

The same rule widened the packer from 111.9 to 120.1 um. The committed lane RTL gives
97.2 by 104 um, 63.1% of the core taken by cells and macros.

Reset port
----------

At 6da14f9 every synchronous reset in the lane and the enables of its clock gates read the
``rst_n`` port directly. The port has a 650 ps budget outside the partition, so the reset
tree of some 5,600 flops and 305 clock gates had 158 ps, less the modeled tree spread::

    650.00  965.00 ^ input external delay
     20.57  989.77 ^ input1963/Y (BUFx6f_ASAP7_75t_SL)
     35.34 1025.12 ^ rebuffer1961/Y (BUFx12f_ASAP7_75t_SL)
    ...
     22.48 1139.65 ^ _39265_/Y (NOR2x1_ASAP7_75t_SL)
                   1139.67   data arrival time
                   1059.66   data required time
                    -80.01   slack (VIOLATED)

The path is in the RTL: the reset port fed logic instead of one flop, against the rule that a
partition port feeds a flop with at most a buffer between. A trial in which the lane
registered ``rst_n`` once and used the register inside placed at +36.9 ps. The committed fix
(6bb620a) registers the reset at the port, as the packer does.

==========================  ==============  ==============
figure                      6da14f9         6bb620a
==========================  ==============  ==============
cells after synthesis       22,623          22,577
placed cells                24,429          24,275
worst setup slack           -80.0 ps        +31.1 ps
total negative slack        -47,402 ps      0
worst path                  ``rst_n`` to    ``code_len[6]``
                            flop resets     output port
worst internal slack        -50.0 ps        +58.2 ps
global route overflow       2               1
SLVT share                  5.5%            4.0%
==========================  ==============  ==============

At 6da14f9 the worst path between registers also missed, by 50 ps, from
``u_intake.low_beat[69]`` to ``u_intake.order_swap[1]`` through a chain of 17 compare cells
(OA332 and AO332) in one cycle. At 6bb620a that compare no longer limits, and the worst
internal path runs from ``s2_edge_swap[1]`` to ``u_edge.s3_match[1]``,
the edge tag compare of the probe cycle, with 58 ps to spare.

Open
----

Hold is not repaired before the tree, and the hold figures are with ideal clocks. One
global-route overflow on M6 remains near (67, 73) um, east of the middle macro column, where
the resolve and confirm logic gathers. It has not been through detailed routing.
