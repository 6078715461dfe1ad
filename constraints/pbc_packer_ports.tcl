source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every input of the packer keeps 30 ps more of its hop than the lane's do
# (620 ps outside). Its tree is a level deeper than the lane's, and the 5%
# derates on it, which get no common-path credit against the mean register,
# narrowed each input's window between setup at SS and hold at FF and TT
# until repair could not close it. The top's side of these hops had 145 ps of
# setup slack or more in flat timing.

# code from the lanes
set code_inputs [get_ports {code_valid[*] code_data[*] code_len[*] code_kind[*]}]
set_input_delay {*}$outside -max 620 $code_inputs
set_input_delay {*}$outside -min 0 $code_inputs
set_output_delay {*}$outside -max 650 [get_ports code_credit[*]]
set_output_delay {*}$outside -min 0 [get_ports code_credit[*]]

# writes to the l2 port
set write_outputs [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_output_delay {*}$outside -max 650 $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set_input_delay {*}$outside -max 620 [get_ports wr_credit]
set_input_delay {*}$outside -min 0 [get_ports wr_credit]

# reset, a registered synchronous input from the top
set_input_delay {*}$outside -max 620 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 620 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 650 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
