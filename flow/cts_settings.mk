# clock tree
CTS_THREADS := 4
CTS_CLOCK_LAYER := M5
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS := BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE := 30
CTS_CLUSTER_DIAMETER := 40
CTS_CORNERS := SS TT FF
# buffers ahead of each partition tree's root, so that its insertion in the
# strip meets the published 245 ps at SS, where the top's strong buffer drives
# the clock pin; a BUFx4 adds about 27 ps at SS. The lane's tree of release 2.0
# is one level deeper than release 1.1's (7 against 6), and came to 272 ps in
# the strip behind two of them, so it kept one. The tree of release 2.1's lane, with the
# code-bus repair, came to 310 ps in the strip behind two, so it has none. Neither has the
# packer.
CTS_ROOT_DELAY :=
CTS_ROOT_DELAY_pbc_lane :=
CTS_ROOT_DELAY_pbc_packer :=
# a gate of the gated branches' kind ahead of each group of ungated port registers
PORT_GATE_CELL := ICGx2_ASAP7_75t_L
PORT_GATE_TIE_HIGH := TIEHIx1_ASAP7_75t_L
PORT_GATE_TIE_LOW := TIELOx1_ASAP7_75t_L
PORT_GATE_GROUP := 8
PORT_GATE_DIAMETER := 20
