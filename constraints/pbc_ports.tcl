# The neighbours must clock their interface registers as late as the strip's own registers
# (the mean arrival that the integration notes publish under Clock for SS and FF, each
# within 30 ps), because every port budget below counts from the mean register arrival
# and not from the clock port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source constraints/pbc_reference_gaps.tcl
lassign [reference_gaps $outside] early late

# tiler interface
set tiler_inputs [get_ports {tiler_valid tiler_data[*]}]
set_input_delay {*}$outside -max [expr {330 + $late}] $tiler_inputs
set_input_delay {*}$outside -min [expr {-$early}] $tiler_inputs
set_output_delay {*}$outside -max [expr {330 + $early}] [get_ports tiler_ready]
set_output_delay {*}$outside -min [expr {-$late}] [get_ports tiler_ready]

# l2 interface
set_input_delay {*}$outside -max [expr {375 + $late}] [get_ports l2_credit]
set_input_delay {*}$outside -min [expr {-$early}] [get_ports l2_credit]
set l2_outputs [get_ports {l2_valid l2_addr[*] l2_data[*] l2_ready}]
set_output_delay {*}$outside -max [expr {375 + $early}] $l2_outputs
set_output_delay {*}$outside -min [expr {-$late}] $l2_outputs

# scan
set_input_delay {*}$outside -max [expr {375 + $late}] [get_ports scan_in[*]]
set_input_delay {*}$outside -min [expr {-$early}] [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {375 + $early}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min [expr {-$late}] [get_ports scan_out[*]]

# reset
# rst_n is asserted without the clock and released through pbc_sync, so it is bounded
# to one cycle from its pin, and its removal check is dropped because the synchronizer
# settles the release.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
