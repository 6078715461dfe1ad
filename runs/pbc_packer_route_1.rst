pbc_packer, repair, routing and GDS
===================================

The packer was taken from its trial clock tree through repair, global and detailed routing,
a repair round on extracted wires, fill and the GDS merge by ``make gds-pbc_packer``, with the
same stage scripts as the lane (``pbc_lane_route_1.rst``). Its tree was built again by the
same target from the committed sources, since the stamps of its earlier stages had changed
with the tool include. The final files are in ``build/pbc_packer/final/``.

.. image:: pbc_packer_route_1.png

Port paths
----------

With the lane's settings the packer routed at -14.7 ps of setup at SS (TNS -1,303 ps) after
extraction. The worst paths run from the code inputs to their ``beat_*`` registers, with hold
cells on them::

    650.00  902.42 v input external delay
     1.42  903.85 v code_data[53] (in)
    24.20  928.05 v input2735/Y (HB1xp67_ASAP7_75t_L)
    59.94  987.98 v hold6378/Y (HB3xp67_ASAP7_75t_L)
    30.67 1018.66 v hold12944/Y (HB1xp67_ASAP7_75t_L)
          -14.71   slack (VIOLATED)

The port budget leaves 183 ps of the 833 ps period. The reference register of the port delays
stands behind a clock gate, and with the derates the ``beat_*`` registers on ungated leaves
arrive 39 ps before it at SS, but 23 ps after it at FF. The hold cells that FF needs there
cost 1.7 to 1.9 times their FF delay at SS. The hold repair after global routing had also
padded these paths against a pessimistic FF estimate, and the wires took 12 to 15 ps more at
SS once routed.

Three changes, for the packer alone, brought setup to zero:

- The hold repair takes the SLVT delay cells. Their delay grows less from FF to SS than that of
  the LVT and RVT cells, so the same hold fix costs less setup:

  ===========  =======  =======  =======
  cell         LVT      SLVT     RVT
  ===========  =======  =======  =======
  HB1xp67      1.77     1.69     1.91
  HB2xp67      1.77     1.65     1.94
  BUFx2        1.76     1.67     1.90
  ===========  =======  =======  =======

  (SS over FF delay of a rising output, second slew and load of the Liberty tables)

- The hold repairs keep setup slack for the wires still to come, 15 ps after the tree and
  10 ps on the global routes (``REPAIR_HOLD_SETUP_MARGIN_pbc_packer``,
  ``ROUTE_HOLD_SETUP_MARGIN_pbc_packer``).
- After detailed routing, a round of repair on the extracted wires (``eco.tcl``) runs where
  setup misses or hold at a corner is under 3 ps, then routes the changed nets again.

The trials ran from the same tree, the middle three with edited copies of the stage scripts
outside make.

=========================================  ===========  ===========  ===========  ===========
trial, extracted after detailed routing    SS setup     SS TNS       FF hold      FF TNS
=========================================  ===========  ===========  ===========  ===========
lane settings (LVT cells, no margin)       -14.7        -1,303.5     +1.9         0
LVT cells, margins 15 and 10               -5.1         -149.6       -1.6         -1.9
LVT cells, margin 15, no repair on routes  -3.2         -38.4        -4.5         -30.3
SLVT cells after the tree, LVT on routes   -0.2         -0.2         -6.5         -20.1
SLVT cells in both repairs                 0.0          0            +0.8         0
the same with the repair round             +0.1         0            +3.6         0
=========================================  ===========  ===========  ===========  ===========

The 3 ps threshold of the repair round comes from the sign-off of the fifth row, which read
the FF hold 1.9 ps worse than the flow::

    fail hold/func/FF: -0.001086 ns (at least 0), code_len[16] to beat_len[2][2]$_DFF_P_/D; 3 of 28156 endpoints miss, by 0.002133 ns in all

Timing by stage
---------------

=========================  =========  ==========  =========  =========  ==========
stage                      SS setup   SS hold     FF setup   FF hold    FF hold TNS
=========================  =========  ==========  =========  =========  ==========
after the tree             +13.5      -40.8       +78.7      -36.1      -20,897.9
setup and hold repair      +15.0      +0.1        +77.0      -6.7       -633.3
global route               -6.0       +2.5        +76.6      -8.2       -972.3
after repair on the route  -2.5       +11.5       +71.4      -0.6       -0.6
detailed route, extracted  0.0        +10.7       +72.3      +0.8       0
repair round, extracted    +0.1       +22.2       +70.6      +3.6       0
=========================  =========  ==========  =========  =========  ==========

The repair after the tree leaves FF hold missing on the port paths that have no setup slack to
give, and the later repairs close them as the wires become known.

============================  ===============  ===============
hold cells                    after the tree   final
============================  ===============  ===============
cells                         3,912            6,210
area (um2)                    280.45           415.97
share of the cell area        3.37%            4.92%
============================  ===============  ===============

The repair round added 1,041 of them to lift the endpoints under 3 ps. The final share is
within the limit of 7%.

Routing
-------

Global routing began with 1,515 tracks of overflow on 1,115 gcell edges and ended with none::

    [INFO GRT-9011] Tightest area (106.0, 12.5) (108.3, 14.8) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

The first detailed route, before the register file shift, left 1,025 violations. The 378 that
name a macro name the three staging buffers in the east column (``g_lane[2]`` to ``g_lane[4]``,
``fakeregfile_128x64`` in R0 at x = 117.504 um), and every place that the router listed lies
at their pins. With the 32 nm shift of the repair stage the router finished with none, and the
repair round's second route also ended clean.

Sign-off
--------

``signoff run signoff/pbc_packer.toml --only slack,electrical,routing,placement,macros,grid``
passed all six groups on the final layout in 3.4 minutes. The hold at FF that it read is
3.3 ps below the flow's own figure, more than the 1.9 ps of the earlier run.

=========================  ============  ============
figure                     first run     final
                           (fifth row)
=========================  ============  ============
setup slack SS (ps)        +6.1          +4.0
hold slack FF (ps)         -1.1          +0.3
hold slack TT (ps)         +2.6          +6.0
FF hold misses             3             0
cell area (um2)            8,386.3       8,446.6
wire length (um)           321,001       321,981
=========================  ============  ============

The whole sign-off then took 14 minutes and passed 24 checks, slack and clocks among them. It
failed four:

- ``power`` and ``ir`` could not run, since the limits file gives a macro power for
  ``fakeregfile_64x64``, which the packer does not contain::

      run error power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

- ``mutants`` passed its scores (28 of 30, and 19 of 20 on control) but failed on the pending
  row, which was taken off the pending list while the run went on.
- ``record``: ``runs/signoff.csv`` has no row for the packer yet.

Run times
---------

On 4 threads the chain from the tree to the GDS took 1 minute 44 s, of which detailed routing
took 10 s, and the repair round with its second route 10 s more. The six sign-off groups took
about 3 minutes.

Open
----

Power and IR drop of the packer are unchecked until its limits file names only its own macros.
The setup slack at SS is about zero in the flow's own timing, so the port paths have no margin for the top's flat timing. The budget of
650 ps outside and the clock gate in front of the reference register bind these paths, and a
reference register on an ungated leaf, or a larger share of the period inside the packer,
would give room. The partition's views for the top are still those of the placement.
