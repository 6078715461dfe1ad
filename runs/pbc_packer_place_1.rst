pbc_packer, first placement
===========================

The first full synthesis of the packer RTL (d34bf78) was floorplanned and placed with the flow
at c0a941e. It decided the packer outline and showed that the plan's average cell area does not
hold for this partition.

.. image:: pbc_packer_place_1.png

Outline
-------

Synthesis gave 28,782 cells, against 50,000 planned, but 10,415 of them are flip-flops. After
the scan swap the cells cover 5,774 um\ :sup:`2`, an average of 0.20 um\ :sup:`2` a cell where
the plan took 0.105. The width follows from that area at 63% of the rows plus the 1,485
um\ :sup:`2` of macros, over the 101.8 um of core height.

==========================  ============  ============
figure                      plan          this run
==========================  ============  ============
cells after synthesis       50,000        28,782
flip-flops                  not planned   10,415
cell area (um2)             5,250         5,774
outline (um)                94 x 104      107.136 x 104
core utilization            not planned   67.9%
==========================  ============  ============

The packer is 13 um wider than planned. The top floorplan has to take that from the gaps or
from the strip length.

Timing
------

Placement met setup at SS with ideal clocks. The insertion is modeled as 300 ps, taken as 315 ps
at launch and 285 ps at capture, so every path pays 30 ps of tree variation with no common-path
credit. The worst paths are the write-port outputs, which leave the flip-flop through its QN,
an inverter and the port buffer::

    315.00  315.00   clock network delay (ideal)
     58.91  373.91 v u_output.wr_data[86]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     18.47  392.38 ^ _29324_/Y (INVx1_ASAP7_75t_SL)
     26.34  418.72 ^ output2211/Y (BUFx2_ASAP7_75t_SL)
    285.00 1118.00   clock network delay (ideal)
    -25.00 1093.00   clock uncertainty
   -650.00  443.00   output external delay
                     24.01   slack (MET)

The worst register-to-register path has 73 ps of slack (from ``u_trackers.written[14]`` to
``u_reader.read_row[1]`` in lane 2's context).

==========================  ===========
figure                      this run
==========================  ===========
worst setup slack           +24.0 ps
total negative slack        0
worst hold slack (ideal)    -22.9 ps
global route overflow       0
SLVT share of cells         6.9%
==========================  ===========

Open
----

Hold is not repaired at placement, and the figure above is with ideal clocks. The
register-to-port path has an inverter and a buffer between the flip-flop and the pin, because
the only scan flip-flop has no true output. The views written from this placement carry the
nominal 300 ps insertion, which the trial tree has yet to confirm.
