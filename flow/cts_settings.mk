# clock tree
CTS_THREADS := 4
CTS_CLOCK_LAYER := M5
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS := BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE := 30
CTS_CLUSTER_DIAMETER := 40
CTS_CORNERS := SS TT FF
# buffers ahead of each partition tree's root, so that its insertion in the
# strip meets the published 245 ps at SS: the routed lane read 195 ps there
# without them, and a BUFx4 adds about 24 ps at SS. The packer's port gates
# took its insertion from 252.4 to 260.7 ps behind its BUFx12, so it has none.
CTS_ROOT_DELAY :=
CTS_ROOT_DELAY_pbc_lane := BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L
CTS_ROOT_DELAY_pbc_packer :=
# a gate of the gated branches' kind ahead of each group of ungated port registers
PORT_GATE_CELL := ICGx2_ASAP7_75t_L
PORT_GATE_TIE_HIGH := TIEHIx1_ASAP7_75t_L
PORT_GATE_TIE_LOW := TIELOx1_ASAP7_75t_L
PORT_GATE_GROUP := 8
PORT_GATE_DIAMETER := 20
