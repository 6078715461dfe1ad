Lane count trial
================

``LANES`` was set to 2, 3, 4 and 5 in copies of ``pbc_pkg`` at 4a42bbd, and the packer and the
top were synthesized at each value. The lane takes no lane number, so its count is the same
for every value. The package itself was not changed.

Placed cells come from placement where a level was placed: the lane (24,275), the packer at
four lanes (33,549) and at two (17,127). Elsewhere the synthesis count is scaled by the growth
that placement gave the partitions, 7.5% for the lane and 7.8% for the packer, and by 8% for
the top, which is not yet placed. Those figures are estimates.

=======  ============  ============  ============  ================  =================
LANES    lanes         packer        top           strip, synthesis  strip, placed
=======  ============  ============  ============  ================  =================
2        2 x 22,577    15,711        18,890        79,755            86,100
3        3 x 22,577    23,438        23,647        114,816           123,600
4        4 x 22,577    31,121        28,402        149,831           161,300
5        5 x 22,577    38,555        33,750        185,190           199,400
=======  ============  ============  ============  ================  =================

At four lanes the strip holds about 161,000 placed cells, about half the planned 300,000.
The lane has 22,577 cells where 55,000 were planned, the packer 31,121 against 50,000, and
only the top is near its plan (28,402 against 30,000). Five lanes come nearest to 300,000,
at about 199,000, and still fall 100,000 short.

Five lanes also change the floorplan. The packer's five staging macros and its header buffer
no longer fit in two columns of the 101.8 um core (the floorplan stops there), so the packer
needs a third column, and its outline grows to about 148 um. The strip becomes about
60 + 5 x 97.2 + 148 + 6 x 2 = 706 um long, against 579 um at four lanes, and the tiler must
keep five blocks open.

Not run: placement of the top at any value, and the lane and packer at three and five lanes.
