# repair after the tree
REPAIR_THREADS := 4
REPAIR_CORNERS := SS FF
REPAIR_SETUP_MARGIN := 10
REPAIR_HOLD_MARGIN := 5
# The HB delay cells are barred with every other *xp* cell in placement. Hold
# repair takes them in place of buffers, which took 9% more area in the lane.
REPAIR_FREE_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
HOLD_REPAIR_DONT_USE := BUFx*
# The packer's port paths have no room for the LVT delay cells between setup at SS
# and hold at FF. The SLVT cells lose less speed at SS, and the hold repair keeps
# setup slack for the wires to come.
REPAIR_FREE_CELLS_pbc_packer := HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
REPAIR_HOLD_SETUP_MARGIN := 0
REPAIR_HOLD_SETUP_MARGIN_pbc_packer := 15
ROUTE_HOLD_SETUP_MARGIN := 0
ROUTE_HOLD_SETUP_MARGIN_pbc_packer := 10
# hold cells may take 7% of the cell area; the count cap only stops a runaway repair
HOLD_AREA_PERCENT := 7
HOLD_BUFFER_PERCENT := 20

# routing
ROUTE_THREADS := 4
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6
ROUTE_LAYER_ADJUSTMENT := 0.25
# each threshold's rows need fillers of their own threshold
FILL_CELLS := $(foreach tag,L R SL,DECAPx10_ASAP7_75t_$(tag) DECAPx6_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) \
  DECAPx2_ASAP7_75t_$(tag) DECAPx1_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# repair on extracted wires, where the route missed
ECO_HOLD_MARGIN := 3
# hold margin on the top's data inputs: at FF the reference register of the
# strip's mean arrival, which flat timing counts the ports from, is clocked
# 22.4 ps (early derate) before that of the top's own registers, which the
# top's constraints count from, and the tiler inputs that met hold by 16.1 ps
# in the top's own timing missed it by 6.2 ps in flat timing
ECO_INPUT_HOLD_MARGIN_pbc := 26
ECO_INPUT_HOLD_SKIP_pbc := scan_* rst_n
# and on the packer's inputs, since sign-off read its hold on rst_n and scan_in
# up to 1.9 ps short at FF and at TT where the flow's ECO saw 3.1 ps at FF
ECO_INPUT_HOLD_MARGIN := 0
ECO_INPUT_HOLD_MARGIN_pbc_packer := 8
# and the lane's, whose tri_data inputs have narrow windows between setup at SS and hold at FF
ECO_INPUT_HOLD_MARGIN_pbc_lane := 4
ECO_INPUT_HOLD_SKIP := scan_en
ECO_SETUP_MARGIN := 5
ECO_ROUNDS := 3
# delay cells that the ECO may put before an end whose window is narrow; the
# buffers stretch less from FF to SS than the hold cells
ECO_WINDOW_CELLS := HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R \
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L

# GDS
GDS_EMPTY_CELLS := fakeram.* fakeregfile.*
