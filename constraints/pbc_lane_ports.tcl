source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source constraints/pbc_reference_gaps.tcl
lassign [reference_gaps $outside] early late

# records from the distributor
set_input_delay {*}$outside -max [expr {650 + $late}] [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$outside -min [expr {-$early}] [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$outside -max [expr {650 + $early}] [get_ports tri_credit]
set_output_delay {*}$outside -min [expr {-$late}] [get_ports tri_credit]

# code to the packer
set code_outputs [get_ports {code_valid code_data[*] code_len[*] code_kind[*]}]
set_output_delay {*}$outside -max [expr {650 + $early}] $code_outputs
set_output_delay {*}$outside -min [expr {-$late}] $code_outputs
set_input_delay {*}$outside -max [expr {650 + $late}] [get_ports code_credit]
set_input_delay {*}$outside -min [expr {-$early}] [get_ports code_credit]

# reset, a registered synchronous input from the top
set_input_delay {*}$outside -max [expr {650 + $late}] [get_ports rst_n]
set_input_delay {*}$outside -min [expr {-$early}] [get_ports rst_n]

# scan
set_input_delay {*}$outside -max [expr {650 + $late}] [get_ports scan_in[*]]
set_input_delay {*}$outside -min [expr {-$early}] [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {650 + $early}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min [expr {-$late}] [get_ports scan_out[*]]
