source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source constraints/pbc_reference_gaps.tcl
lassign [reference_gaps $outside] early late

# Every input of the packer keeps 30 ps more of its hop than the lane's do
# (620 ps outside). Its tree is a level deeper than the lane's, and the 5%
# derates on it, which get no common-path credit against the mean register,
# narrowed each input's window between setup at SS and hold at FF and TT
# until repair could not close it. The top's side of these hops had 145 ps of
# setup slack or more in flat timing.

# code from the lanes
set code_inputs [get_ports {code_valid[*] code_data[*] code_len[*] code_kind[*]}]
set_input_delay {*}$outside -max [expr {620 + $late}] $code_inputs
set_input_delay {*}$outside -min [expr {-$early}] $code_inputs
set_output_delay {*}$outside -max [expr {650 + $early}] [get_ports code_credit[*]]
set_output_delay {*}$outside -min [expr {-$late}] [get_ports code_credit[*]]

# writes to the l2 port
set write_outputs [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_output_delay {*}$outside -max [expr {650 + $early}] $write_outputs
set_output_delay {*}$outside -min [expr {-$late}] $write_outputs
set_input_delay {*}$outside -max [expr {620 + $late}] [get_ports wr_credit]
set_input_delay {*}$outside -min [expr {-$early}] [get_ports wr_credit]

# reset, a registered synchronous input from the top
set_input_delay {*}$outside -max [expr {620 + $late}] [get_ports rst_n]
set_input_delay {*}$outside -min [expr {-$early}] [get_ports rst_n]

# scan
set_input_delay {*}$outside -max [expr {620 + $late}] [get_ports scan_in[*]]
set_input_delay {*}$outside -min [expr {-$early}] [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {650 + $early}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min [expr {-$late}] [get_ports scan_out[*]]
