create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only, which is used at every corner
# Both of their checks are raised by 10%. The early factor scales the hold
# check, so it is 1.10 as well, where 0.90 would ease hold.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source constraints/pbc_lane_ports.tcl

# scan enable
# scan_en is left free in the flow so that shift paths get hold repair. It changes only
# between shift and capture, at the shift clock, so it is timed as in shift: 3 ns outside
# and twelve cycles (10 ns) to every scan flop and clock gate, with hold at the usual edge.
# Both sign-off modes hold it by case analysis and do not read these lines.
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_multicycle_path -setup 12 -from [get_ports scan_en]
set_multicycle_path -hold 11 -from [get_ports scan_en]
