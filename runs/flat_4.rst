Flat timing and reports of release 2.0 (2a79c3b)
================================================

From the clean build of ``make signoff`` (run record ``signoff_7``): ``make flat-timing
check-targets flat-reports`` on the routed levels of the gated RTL, with the lane behind one root
delay buffer, the packer's inputs at 620 ps outside and the top's inputs closed with a 26 ps hold
margin (run record ``gating_1``).

==================================  ==============  ==============  ================
figure, at SS unless named          release 1.1     this run        target
==================================  ==============  ==============  ================
lane insertion from its pin         246.0-251.8     245.9-247.2     245 within 15
packer insertion from its pin       246.9 ps        234.1 ps        245 within 15
spread in a partition               26.1, 33.1      35.6, 33.0      at most 40
trunk to the partition pins         286.0-308.4     327.6-354.5     at most 300
mean arrival, strip, SS and FF      554.9, 358.2    600.8, 384.8
mean arrival, top registers         about 565 ps    615.4 ps
latest sink                         580.4 ps        634.2 ps        at most 630
skew, SS and FF                     53.7, 47.2      78.8, 59.8      at most 120
setup, func                         +14.1 ps        +24.7 ps        0
hold, func, FF                      +7.2 ps         +6.0 ps         0
boundary hold, worst of 22 hops     +25.2 ps FF     +24.5 ps FF     0
==================================  ==============  ==============  ================

The target of 630 ps on the latest sink is the plan's 650 ps less its 20 ps of margin; the
specification's 650 ps is met. The partitions' insertion is back at the published figure, but the
top's tree came out a level deeper than in release 1.1 (eight buffers from ``clk`` to each
partition pin, against seven), and its registers arrive 50 ps later. The builder holds each
partition pin at their arrival less the partition's insertion, so every trunk branch is now over
300 ps, and the latest sink is a top register. Why the builder took one level more was not found
(run record ``gating_1``). The macro pins arrive with the registers in every partition: the
lane's 14 lie within its 35.6 ps spread, and the packer's 11 within its 33.0 ps.

Insertion by group (``build/flat_reports/clock.txt``), ps:

========  ======================  ======================
group     SS, min to max (mean)   FF, min to max (mean)
========  ======================  ======================
top       599.7-634.2 (615.4)     381.6-410.3 (398.7)
lanes     555.3-616.4 (591.6)     350.5-395.0 (374.0)
packer    574.0-607.0 (588.6)     368.5-391.7 (377.5)
========  ======================  ======================

The flat reports count no hold violation across the boundaries. ``make check-targets`` passes
with the trunk row of ``scripts/targets.pending`` open, every partition's insertion within the
published figure, and the hold cells (5.13% lane, 4.26% packer, 2.68% top) and SLVT shares
(3.7%, 14.2%, 5.6%) within their limits. The hand-off checks pass: the timing model lies within
0.92 ps of the flat port figures at SS and 0.55 ps at FF, and the abstract matches the routed top.
