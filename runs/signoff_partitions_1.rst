Whole sign-off of the routed partitions
=======================================

``signoff run --record`` ran on each routed partition (rows lane-route-1 and packer-route-1,
files in ``build/<level>/final/`` from the flow at 90a47e0, RTL and cases at 5afdb8e). Both end
OPEN: every check passes except those listed in ``signoff/pending``. The figures went to
``runs/signoff.csv``.

::

    SIGNOFF OPEN pbc_lane (not signed off): 26 passed; open: ir
    OPEN  ir           0 of 2 items passed, 643 s
            fail drop/VDD: 1.5144 % (at most 0.75), 10.6 mV at u_edge.g_bank[0].g_copy[1].u_ram.g_64x64.u_macro (5.476, 39.84)
    SIGNOFF OPEN pbc_packer (not signed off): 25 passed; open: power, ir
    power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

=====================  ==============  ==============
figure                 pbc_lane        pbc_packer
=====================  ==============  ==============
setup slack at SS      +9.4 ps         +4.0 ps
hold slack             +4.3 ps         +0.3 ps
router violations      0               0
DRC, LVS               pass            pass
gate-level runs        22 of 22        22 of 22
coverage, lines        99.8%           100%
mutants, all           28 of 30        28 of 30
IR drop                1.51% (0.75%)   not run
=====================  ==============  ==============

The lane's drop peaks at the edge table register file by the west edge, which the M5 and M6
straps of the partition grid reach only from their 5.4 um pitch. A denser grid over the macro
columns is the next step. The packer's power and drop do not run, because the locked limits
give a power for ``fakeregfile_64x64``, which the packer does not contain, and the check stops
on it.

Not run: the top, which is placed and globally routed but has no clock tree yet.
