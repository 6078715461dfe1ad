pbc_packer, five-lane placement
===============================

At five lanes the packer has five staging buffers and the header buffer. It was floorplanned
and placed at the height that holds the strip at 5:1, from a clean checkout of d29ea1b
(row packer-5).

.. image:: pbc_packer_place_2.png

Outline and macro columns
-------------------------

At the four-lane height of 104 um the floorplan stopped, since the west column took three
staging buffers and the header buffer::

    macro column at x 1.08 is too tall for the core at g_lane\[2\].u_lane.u_staging.g_128x64.u_macro

Three staging buffers with the header buffer need 131 um on the 2.16 um step, and three alone
need 108 um, against a core of 101.84 um. A third column would have made the packer about 148
um wide and the strip about 810 um long, 6.7 to 1. The outline was instead derived again at
5:1 (see the flow reference), which makes the partitions 121.24 um high with a core of 119.08
um. There the west column holds staging buffers 0 and 1 and the header buffer, and the east
column staging buffers 2 to 4.

==========================  ======================  ===============================
figure                      four lanes (packer-4)   five lanes (packer-5)
==========================  ======================  ===============================
outline (um)                120.096 x 104           127.008 x 121.24
west column, MY             staging 0 and 1,        staging 0 and 1, header
                            header                  (y 25.92 to 120.0)
east column, R0             staging 2 and 3         staging 2 to 4 (y 12.96 to 120.0)
rows at the floorplan                               62.8% full
==========================  ======================  ===============================

Timing and routing
------------------

==========================  ===========  ===========
figure                      packer-4     packer-5
==========================  ===========  ===========
worst setup slack (ps)      +12.1        +12.2
total negative slack        0            0
worst hold slack (ideal)    -20.6        -21.0
global route overflow       0            0
placed cells                33,549       41,851
SLVT share                  3.6%         3.5%
==========================  ===========  ===========

The worst path is the reset port to the credit register of lane 1's code input (+12.2 ps). The
worst path between registers has 58.2 ps, from ``g_lane[1].u_lane.u_reader.header`` to its
``word_addr[33]``. The code pins start at the west edge of the core, for the top's corridor
(see ``pbc_place_2.rst``), and the placement met setup with them there.

Open
----

Hold is not repaired, and the hold figure is with ideal clocks. The floorplan check and the
layout check pass, and the early sign-off run passed its constraints and taps.
