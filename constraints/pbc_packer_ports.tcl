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
