Release 2.0 closure: macro clock gates in the partitions' trees
================================================================

The gated RTL went through seven builds of the partitions and five of the top before every level
met timing in the flow and in flat timing. Each build below changed one thing that the one
before showed to be wrong. Figures are at SS unless marked, from the flow's own reports and the
project's flat timing; release 1.1's are from the clean build of ``e1940cb``.

First trial
-----------

RTL with the wrapper gates alone (``b7d0d1f``). Each macro gate hung on the leaf that clocks its
macro's capture registers, on the net whose arrival was nearest the registers' mean less a
nominal 54 ps. Sign-off's power check on this layout (``--only power``) read 48.70 mW for the
lane and 43.66 mW for the packer, against 76.29 and 67.77 mW in release 1.1: the saving appears
in the sign-off's figure, and the macros' own power fell with their counted open cycles (vertex
table copy 0: 3.41 mW, against 3.26 mW from its 5,229 open pin cycles in 5,179 at 2.69 pJ a
cycle, plus its data pins and leakage). The first pick of the history ring's net was a net behind another
clock gate, which would have lost the ring's writes whenever that gate was shut; the rule was
changed to take only nets reached from ``clk`` through buffers alone before the build went on.

==========  =======================  =======================  ===========================
level       macro pins, mean         registers, mean          routed, setup / hold at FF
==========  =======================  =======================  ===========================
lane        309.7 ps                 273.5 ps                 -3.5 / -1.4 ps
packer      297.0 ps                 276.4 ps                 -19.8 / -0.4 ps
==========  =======================  =======================  ===========================

Full RTL, gate-delay aim
------------------------

With the read qualification and the register gates in (``ffbaebe``), flat timing failed four
targets: latest sink 655.1 ps, skew 133.7 ps, the lanes' insertion 271.6 to 273.0 ps against 245
within 15, and the packer's hold cells at 7.22% of cell area. Hold cells on the packer's macro
inputs had doubled against release 1.1 (124.3 um2 against 58.7), because the macro pins came
late. Both trees were a level deeper than release 1.1's (path depth 5 to 7 in the lane against
5 to 6, and 6 to 8 in the packer against 6 to 7, from a tree step of ``e1940cb`` run again), and
the 5% derates, which get no common-path credit against the mean-arrival register, narrowed the
input windows: over the packer's 383 input ends, setup and hold slack added up to 9.9 ps on
average against 16.9 ps in release 1.1.

Measured gate nets
------------------

Each macro's gates were then tried on every net of the capture branch and kept where the macro
pins came nearest the registers' mean. The lane's macros came to 295.0 ps against 295.0, but
some gates now hung on nets far from their macro, whose wire slowed every register below, and
the packer's sinks spread over 60.8 ps (plan: 40). Adding the nets within a cluster's diameter
of the macro as candidates, and keeping the one that leaves the least spread, gave at the tree
step:

==========  ==============  ================  ================  ============
level       sinks spread    macro pins, mean  registers, mean   tree depth
==========  ==============  ================  ================  ============
lane        37.6 ps         293.1 ps          293.6 ps          5 to 7
packer      33.6 ps         281.4 ps          279.4 ps          6 to 8
==========  ==============  ================  ================  ============

The lane then met timing in the flow (+5.5 ps, +3.1 ps at FF) with one root delay buffer instead
of two. The packer's code inputs still missed by 14.8 ps after three ECO rounds. Its threshold
step had moved a hold cell on ``code_data[232]`` from SLVT to RVT, where an ``HB3xp67`` takes
88.8 ps at SS, while only the design's worst setup was watched. The step now also keeps the end's
own setup above the margin, which took the miss to 7.7 ps.

Port budgets and margins
------------------------

The packer's inputs then got 620 ps outside instead of 650 (plan, Sizes and margins), since the
top's side of those hops had 145 ps of flat setup slack: routed +5.3 ps and +3.1 ps at FF. The
packer's slot flags went back to being clocked every cycle, because with their gates the
packer's mutant run caught 25 of 30 (design review G6).

Flat timing then passed every target but hold at FF, where the tiler inputs missed by 6.2 ps:

::

  Startpoint: tiler_valid (input port clocked by clk)
  Endpoint: u_distributor.u_tiler_input.in_valid_q$_SDFF_PP0_
  ...
   314.76 ^ g_lane_0_u_lane/u_output.g_context[0].held[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
          -6.24   slack (VIOLATED)

In the top's own timing the same path meets hold by 16.1 ps, because the top's constraints
count from its own registers' mean, whose reference is clocked at 337.15 ps with the early
derate, 22.4 ps after the strip's. The top's ECO now closes hold on its data inputs with 26 ps
of margin, which padded 182 ends and took flat hold at FF to +3.8 ps. Sign-off of the packer
then read ``rst_n`` to ``reset_n`` 2.4 ps short of hold at TT and ``scan_in[0]`` to an SI pin
1.5 ps short at FF, where the flow, which times SS and FF only, saw +3.1 ps at FF, so the
packer's inputs also get an 8 ps hold margin in its ECO, and every packer input, not only the
code inputs, keeps 620 ps outside.

Not checked
-----------

Why both trees came out a level deeper was not found. The sinks and their count are those of
release 1.1 (the macro gates leave ``clk`` before the tree is built, as the macro pins did), and
the deepest sinks sit behind the same RTL gates in both. The trees are deterministic for a given
placement, and a small change of placement moved them before (run record ``pbc_trunk_2``).
