pbc_lane, five-lane placement
=============================

The lane was floorplanned and placed at the five-lane partition height of 121.24 um, from a
clean checkout of d29ea1b (row lane-3). Its RTL carries the seed-dependent hashes of 721861c,
which added 301 cells over 57d25ec.

.. image:: pbc_lane_place_3.png

Outline
-------

The taller core makes the lane narrower: 84.24 by 121.24 um against 97.2 by 104 um at four
lanes. The macro columns are those of the four-lane floorplan and now leave 25 um of rows
below the two west columns and 53 um below the east column.

Layout check
------------

The first five-lane placement (at 122.24 um, before the corridor was deepened) failed the
layout check on the vertex list macro, which stands R0 in the east column with its pins to the
west::

    FAIL macro u_list.u_list.g_128x64.u_macro has its pins away from its cells (mean x 66.0 um, pin edge 64.8 um)

The cells on the macro's nets were its read buffers (``u_list.buffer``) and write drivers,
placed at x 64 to 74 and y 36 to 51, directly below the macro (y 54 to 75.6). Those cells face
neither edge, and moving the code pins west so that they end at the column's pin edge did not
move them. The check now takes the mean over the cells beside the macro only. It was seen to
fail on a copy of that placement with vertex table copy 0 turned from MY to R0::

    FAIL macro u_vertex.g_copy\[0\].u_ram.g_128x64.u_macro has its pins away from its cells (mean x 29.9 um, pin edge 9.7 um)

Timing and routing
------------------

==========================  ===========  ===========
figure                      lane-2       lane-3
==========================  ===========  ===========
outline (um)                97.2 x 104   84.24 x 121.24
cells after synthesis       22,577       23,116
worst setup slack (ps)      +31.1        +26.1
total negative slack        0            0
worst hold slack (ideal)    -23.4        -20.1
global route overflow       1            4
placed cells                24,275       24,973
SLVT share                  4.0%         2.1%
==========================  ===========  ===========

The worst path is the register to the ``code_data[15]`` output port. The worst path between
registers has 27.5 ps, from ``u_resolve.last_new[0]`` to ``u_list.written_ptr[7]``.

Open
----

Hold is not repaired. The four overflowing tracks of the lane's own global route are on M3
and M5 and have not been through detailed routing.
