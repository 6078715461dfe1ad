Lane and packer trials for workload power and partition clock figures
======================================================================

The build of ``2202333`` (run record ``signoff_10``) missed four figures: the lane's workload
power (49.12 mW against the goal of 48.6) and the strip's (311.40 against 308.1), every lane's
insertion in the strip (260.3 to 260.7 ps against 245 within 15), the packer's spread in the
strip at SS (46.9 ps against 40) and the lane's starting utilization (68.1% against 63 within
1). This record gives the layouts and measures tried against the first three. The starting
utilization is in run record ``lane_rows_1``.

Each lane trial below was routed and extracted by the flow's stages (``make
build/pbc_lane/final/pbc_lane.def`` with the settings on make's command line) and its power read by
``signoff run signoff/pbc_lane.toml --only power``. Trials 1 to 3 start from the placement of
``2202333``; trials 4 and 5 are synthesized and placed from the RTL of ``f8ee525``. The
insertion is the mean over the lane's flip-flops and macro clock pins from its clock pin, alone
at SS with its own SDC; in the build of ``2202333`` that reads 277.7 ps alone and 260.3 to 260.7
ps in the strip, about 17 ps less. Setup at SS and hold at FF are the flow's final figures.

Causes
------

The lane's cells (macros left out) drew 8.23 mW in the build of ``2202333``. By instance:
flip-flops 2.89 mW, clock buffers 1.82 mW (261 ``BUFx12``), clock gates 0.88 mW, logic
1.65 mW, repair buffers 0.76 mW, hold cells 0.23 mW. Two parts were found to be clocked for
nothing:

- The vertex table's valid bits, slot tops and pointers (640 flip-flops) and the edge table's
  valid bits (128) sat behind one gate each, open at every resolved triangle, though a triangle
  writes at most three sets. The 640 needed a subtree of their own. Together they drew about
  0.44 mW in flip-flops alone.
- The ungated part of the tree, 64 ``BUFx12`` from the pin to 366 clock gates and 135
  flip-flops, drew 1.20 mW, and its leaves serve about 12 gates each within 40 um.

Trials
------

=====  ==============================================  =======  =======  =========  ===========  ========  ========
trial  change                                          power    clock    insertion  spread at    setup at  hold at
                                                       (mW)     buffers  alone at   SS (ps)      SS (ps)   FF (ps)
                                                                         SS (ps)
=====  ==============================================  =======  =======  =========  ===========  ========  ========
       build of ``2202333``                            49.12    261      277.7      34.9         +5.4      +3.1
1      clusters of 40 within 60 um, one ``BUFx4``      48.91    223      267.4      25.6         +2.4      +2.7
       ahead of the root
2      trial 1 with ``BUFx4``, ``BUFx6f``, ``BUFx8``   48.65    247      267.0      44.8         -2.3      +0.6
       and ``BUFx12`` for the tree
3      trial 1 with ``BUFx6f``, ``BUFx8`` and          48.79    262      298.5      29.7         +3.8      +3.1
       ``BUFx12`` for the tree
4      RTL of ``f8ee525`` (table state in groups)      48.33    183      267.5      35.0         +2.6      +0.2
       with the tree of trial 1
5      RTL of ``f8ee525`` with trial 3's buffers and   stopped  n/a      n/a        n/a          n/a       n/a
       no delay ahead of the root
=====  ==============================================  =======  =======  =========  ===========  ========  ========

By instance, trial 4 against the build of ``2202333``: flip-flops 2.49 against 2.89 mW, clock
buffers 1.39 against 1.82 mW, clock gates 0.91 against 0.88 mW (390 gates against 366), logic
1.71 against 1.65 mW. Trial 2 saved most in the tree, but its smaller buffers spread the sinks
over 44.8 ps, past the plan's 40, and it missed setup. Trial 3 kept the spread but put the sinks
31 ps later, so it would need no root delay, which trial 5 tried: its ECO step stopped with
STA-0104 ("the pin was deleted") while bypassing a hold cell before ``beat_valid``'s D pin
(``flow/eco.tcl``, line 108), and it was not taken further.

Trial 4 is taken: commits ``f8ee525`` (the RTL) and ``17dd0c0`` (the lane's clusters and root
delay). Its 48.33 mW is under the lane's goal, and five lanes at that figure would leave the
strip near 307.4 mW against 308.1. Its insertion of 267.5 ps alone is about 250 ps in the strip.

Reads whose word decides nothing
--------------------------------

A lookup reads a macro word in stage 0 or 1, and stage 2 takes it unless the triangle starts a
block or the start two ahead flushes the table. A word decides nothing when every way of its
vertex set (or its edge entry) is invalid at the read, since in stage 2 each such way is
either still invalid or written since by an insert that the merge takes. A scratch bind on the
workload (not kept) counted those reads in lane 0: 784 of 3,984 and 1,041 of 1,992 on the two
vertex table copies and 1,620 of 5,976 on the edge tables, 3,445 in all, or about 2.15 mW at
2.69 pJ a cycle. This was not taken. The released bench's activity count
(``tb/pbc_tb_activity.sv``) defines the used reads as those that stage 2 takes, and its gate
checks (``tb/pbc_tb_gates.sv``) hold each read gate open at exactly those edges, so a read gate
shut on an invalid set fails ``make gate-sim`` in every case. Both files are part of the
released bench and are not edited.

Packer
------

The packer's flip-flops lay 242.0 to 281.3 ps from its pin alone at SS, and the staging macros
of packer lanes 2 and 0 at 232.1 and 239.2 ps: no net of the register tree near them is late
enough. The tree step now also tries each candidate net behind one or two ``BUFx2``
(``CTS_MACRO_DELAY_MAX_pbc_packer``, commit ``17dd0c0``), judged by the same spread. From the
placement of ``2202333``, five of the six macros took one or two buffers and every sink of the
packer lay within 244.5 to 280.6 ps alone at SS (36.1 ps); setup at SS +5.0 ps and hold at FF
+5.4 ps, against +4.4 and +4.4 before; hold cells 6.38% of the cell area.
