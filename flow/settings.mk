# planned insertion of a partition tree, 5% of it early and late
CLOCK_LATENCY_PS := 300
LATENCY_SPREAD := 0.05

# synthesis
SYNTH_EFFORT := medium
LEAK_PRICE := 0.5
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
CLOCK_GATE_MIN_BITS := 4
# thin cells ease congestion; no flop may lack a scan twin; flops and clock gates stay LVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
  ICGx*DC* ICG*_R ICG*_SL DFF*_R DFF*_SL
# the reset synchronizer at the top needs the asynchronous clear
SYNTH_DONT_USE_pbc := $(filter-out DFFASR*,$(SYNTH_DONT_USE))

# floorplan
PARTITION_HEIGHT := 121.24
CORE_MARGIN := 1.08
CORE_UTILIZATION := 0.63
# The outline was sized at 63% and is now a sign-off limit, so the lane keeps its width
# after the code-bus repair added cells, and starts fuller.
PARTITION_WIDTH_pbc_lane := 84.24
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25
MACRO_HALO_X := 2
MACRO_HALO_Y := 2
PIN_ROOM_DEPTH := 2
PIN_PITCH := 0.192
PIN_PITCH_pbc_packer := 0.096
LANE_PROBE_SHARE := 0.55
PDN_M5_PITCH := 5.4
PDN_M5_OFFSET := 1.0
PDN_M6_PITCH := 5.4
PDN_M6_OFFSET := 1.0
# M5 straps over each macro, so that its M4 supply bars get more vias than
# the core grid's 5.4 um pitch gives an 8.36 um wide register file
PDN_MACRO_M5_PITCH := 1.08
PDN_MACRO_M5_OFFSET := 1.5
# macros whose west-facing pins are moved off the M5 tracks
PIN_SHIFT_MACROS := fakeregfile_128x64
PIN_SHIFT := 0.032

# placement
PLACE_THREADS := 8
PLACE_DENSITY := 0.75
# ICGx4 into a macro clock pin of 25 fF at SS
MACRO_GATE_DELAY_PS := 54
SCAN_CHAINS := 4
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDFL* \
  ICGx*DC* ICG*_R ICG*_SL DFF*_R DFF*_SL SDF*_R SDF*_SL

# views
VIEW_CORNERS := SS TT FF
