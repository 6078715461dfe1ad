create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only, which is used at every corner
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# code from the lanes
set code_inputs [get_ports {code_valid[*] code_data[*] code_len[*] code_kind[*]}]
set_input_delay {*}$outside -max 650 $code_inputs
set_input_delay {*}$outside -min 0 $code_inputs
set_output_delay {*}$outside -max 650 [get_ports code_credit[*]]
set_output_delay {*}$outside -min 0 [get_ports code_credit[*]]

# writes to the l2 port
set write_outputs [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_output_delay {*}$outside -max 650 $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set_input_delay {*}$outside -max 650 [get_ports wr_credit]
set_input_delay {*}$outside -min 0 [get_ports wr_credit]

# reset, a registered synchronous input from the top
set_input_delay {*}$outside -max 650 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 650 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 650 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# scan_en is left free in the flow so that shift paths get hold repair. Both sign-off
# modes hold it by case analysis, so it is given the whole cycle here, not a port budget.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
