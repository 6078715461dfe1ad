Release 1.1: the reset port stage as an ECO
===========================================

In release 1.0 ``rst_n`` clears the two-stage synchronizer asynchronously, and the port
registers of ``tiler_ready``, ``l2_ready`` and ``l2_valid`` and the reset leaves sampled its
output directly, so a fall of ``rst_n`` near a rising edge could leave them metastable for a
cycle. Release 1.1 registers the synchronizer's output once more in ``u_reset.open_q``, a scan
flip-flop without a clear, and gives it to the port registers, the leaves and ``release_q``
(design review rows E1 and E2). The change is made on release 1.0's routed top by
``flow/eco_reset.tcl``; the RTL and bench changes are patches in ``eco/``. The figures below come
from the ECO stage of the build of ``afff459``, and the sign-off lines from ``make signoff`` and
``make signoff-release`` on a clean checkout of ``e1940cb`` (``runs/signoff_6.rst``), whose ECO
stage wrote the same cells, places, nets and slack to its summary.

Estimate
--------

The goals of ``signoff/pbc_eco.toml`` were set from the script's own report of its cone, before
the sign-off's frozen check had measured anything. The cone from the synchronizer to the
registers that sample it holds 45 cells, five of which the stretch counter shares with the
ports. The first estimate counted the fill cells that give way and are put back (16 cells added,
9 removed). The frozen check leaves fill cells out, so the goals count logic cells only.

==================  ============================  ==========  ========
figure              estimate                      goal        measured
==================  ============================  ==========  ========
cells added         flop, inverter, five copies   at most 8   7
cells removed       none                          0           0
cells resized       none                          0           0
cells moved         none                          0           0
nets routed again   28 changed nets and a margin  at most 40  30
==================  ============================  ==========  ========

What the script did
-------------------

From ``build/pbc_eco/final/summary.txt``:

::

    synchronizer u_reset.u_sync.q$_DFF_PN0_, output _028940_, clock clknet_leaf_61_clk
    moved to the registered copy: u_distributor.u_tiler_input.ready_q, u_l2_port.l2_ready_q,
      u_l2_port.l2_valid_q, u_reset.distributor_rst_n, u_reset.l2_rst_n,
      u_reset.lane_rst_n[0..4], u_reset.packer_rst_n, u_reset.release_q
    kept on the synchronizer: u_reset.stretch_q[0..4]
    cone of 45 cells: 5 copied for the moved side, 14 pins reconnected
    scan: u_reset.open_q$_DFF_P_ linked ahead of u_reset.stretch_q[3]$_SDFFE_PP0P_, after net net12988
    scan: chain 6 gains u_reset.open_q$_DFF_P_
    placed u_reset.open_inv (INVx1_ASAP7_75t_L) at 366.606 9.180
    placed u_reset.open_q$_DFF_P_ (SDFHx1_ASAP7_75t_L) at 366.390 9.450
    placed _071175__open (INVx1_ASAP7_75t_R) at 367.794 9.180
    placed _054044__open (NOR2x1_ASAP7_75t_SL) at 367.578 10.800
    placed rebuffer2082_open (BUFx3_ASAP7_75t_SL) at 368.226 9.450
    placed rebuffer1504_open (BUFx3_ASAP7_75t_SL) at 367.794 10.260
    placed _071176__open (AND2x2_ASAP7_75t_R) at 368.658 10.260
    fill and decap cells taken out: 9
    nets routed again: 28
    extracted         SS setup    14.1 hold    26.3   FF setup   197.0 hold     8.9

The copies stand next to their originals, within 2.3 um of the synchronizer, in the corridor.
The router ended with no fault, and slack at both corners is that of release 1.0 to the
tenth of a picosecond.

.. image:: eco_1_cells.svg
   :alt: the new cells (red) next to the synchronizer (blue), with logic grey and fill pale

The paths from ``open_q`` end with 131.6 ps of setup slack or more at SS: 131.6 ps at
``tiler_ready``'s register, 174.5 to 594.7 ps at the leaves and 339.7 ps at ``l2_valid``'s
(``open_q_SS.txt``). That is the time left to a metastable ``open_q`` beyond the registers' setup
(design review row E4). The hop into ``open_q`` holds by 49.6 ps at FF and the scan hop out of it
by 18.0 ps.

Frozen check and equivalence
----------------------------

::

    PASS  frozen       9 of 9 items passed
            ports, clock_tree, placement, pins, pin_order, outline, layer/M8, layer/M9: 0 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        7 of 7 items passed
    figures: cells_added 7, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 30

The ECO's routed netlist was proved equal to the synthesis of the patched RTL in 2 minutes, and
that synthesis equal to the patched RTL. The job first compared the routed netlist with the
patched RTL's own reference, with either synthesis's stage hints, and gave no answer in 884 s
(exit 2): the routed netlist descends from release 1.0's synthesis, and neither set of hints
names both sides. The netlist-to-netlist job failed (exit 1, ``NOT-EQUIVALENT``) on a copy of the
routed netlist whose new inverter was made a buffer.

Reset stage check
-----------------

Release 1.0, synthesized and routed (``make check-reset-stage-1.0``, which passes only on this
failure):

::

    FAIL u_distributor.u_tiler_input.ready_q$_SDFF_PP0_ reaches port tiler_ready
    FAIL u_l2_port.l2_ready_q$_SDFF_PP0_ reaches port l2_ready
    FAIL u_l2_port.l2_valid_q$_SDFF_PP0_ reaches port l2_valid
    FAIL u_reset.lane_rst_n[0]$_SDFF_PP0_ reaches g_lane[0].u_lane.rst_n     (and [1] to [4])
    FAIL u_reset.packer_rst_n$_SDFF_PP0_ reaches u_packer.rst_n
    FAIL 9 of 17 flops fed by the synchronizer reach a port or a partition reset with no register between

Release 1.1, synthesized and routed (``make check-reset-stage``):

::

    pass u_reset.open_q$_DFF_P_ reaches no port or partition reset (sequential inputs: 13)
    pass u_reset.stretch_q[0..4]$_SDFFE_PP0P_ ...
    PASS 6 flops fed by the synchronizer, none reaches a port or a partition reset with no register between

Scan
----

The flop lengthens top chain 6 by one, to 3,666 flops from ``scan_in[6]`` to ``scan_out[6]``,
against 3,665 on chain 7 (``make scan-sim-pbc ECO=1``, which reads the ECO's chain lengths):

::

    PASS pbc chain: scan_in[6] runs through 3666 flops to scan_out[6]
    PASS pbc chain: scan_in[7] runs through 3665 flops to scan_out[7]
    PASS pbc chain cover: 29322 of 29322 scan flops on a chain []

Sign-off
--------

::

    make signoff, clean checkout of e1940cb:
    SIGNOFF PASS pbc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pbc_packer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pbc_eco: 31 passed; not applicable: antenna, faults, record
    make signoff-release, same build:
    SIGNOFF PASS pbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pbc_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pbc_eco: 32 passed; not applicable: antenna, faults

The build of afff459 had given ``SIGNOFF FAIL`` at ``pbc_eco`` on ``levels`` alone, because the
partitions' own runs of that build had stopped (``runs/signoff_5.rst``).

Flat timing, release 1.0 and 1.1
--------------------------------

=================================  ====================  ====================
figure                             1.0 (``signoff_4``)   1.1 (``signoff_6``)
=================================  ====================  ====================
setup, func, SS                    +14.1 ps              +14.1 ps
hold, func, FF                     +7.2 ps               +7.2 ps
boundary hold, FF                  +25.2 ps              +25.2 ps
latest sink, SS                    580.4 ps              580.4 ps
skew, SS and FF                    53.7 and 47.2 ps      53.7 and 47.2 ps
trunk, SS                          286.0 to 308.4 ps     286.0 to 308.4 ps
hold cells, top                    2.58%                 2.58%
SLVT, top                          5.6%                  5.6%
top cells                          76,489                76,496
=================================  ====================  ====================

What was not run
----------------

Zero-delay simulation cannot show the third edge of a fall inside ``open_q``'s setup window, or
metastability. No mean time between failures is given, since the kit's libraries give no
resolution constant.
