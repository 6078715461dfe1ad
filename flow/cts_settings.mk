# clock tree
CTS_THREADS := 4
CTS_CLOCK_LAYER := M5
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS := BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE := 30
CTS_CLUSTER_DIAMETER := 40
# The lane's leaves take up to 40 sinks within 60 um: fewer buffers toggle in every cycle, and
# the sinks' spread stays near 35 ps (run record power_trials_1)
CTS_CLUSTER_SIZE_pbc_lane := 40
CTS_CLUSTER_DIAMETER_pbc_lane := 60
CTS_CORNERS := SS TT FF
# buffers ahead of each partition tree's root, so that its insertion in the
# strip meets the published 245 ps at SS, where the top's strong buffer drives
# the clock pin; a BUFx4 adds about 27 ps at SS. The lane's tree, with its larger
# clusters, comes to about 267 ps alone at SS behind one, about 17 ps more than in the
# strip. The packer has none.
CTS_ROOT_DELAY :=
CTS_ROOT_DELAY_pbc_lane := BUFx4_ASAP7_75t_L
CTS_ROOT_DELAY_pbc_packer :=
# a gate of the gated branches' kind ahead of each group of ungated port registers
PORT_GATE_CELL := ICGx2_ASAP7_75t_L
PORT_GATE_TIE_HIGH := TIEHIx1_ASAP7_75t_L
PORT_GATE_TIE_LOW := TIELOx1_ASAP7_75t_L
PORT_GATE_GROUP := 8
PORT_GATE_DIAMETER := 20
# Macro clock gates may hang behind up to CTS_MACRO_DELAY_MAX of these buffers on the net that
# they take, where every net near them clocks the macro ahead of the registers. The packer's
# staging macros came 10 to 20 ps ahead of every flip-flop without them.
CTS_MACRO_DELAY_CELL := BUFx2_ASAP7_75t_L
CTS_MACRO_DELAY_MAX := 0
CTS_MACRO_DELAY_MAX_pbc_packer := 2
