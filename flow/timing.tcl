source $::env(SET_RC_TCL)

# the clock is ideal until the tree is built: the planned insertion of a
# partition with 5% of it early and late, taken without common-path credit
set latency $::env(CLOCK_LATENCY_PS)
set spread $::env(LATENCY_SPREAD)
set_clock_latency -max [expr {$latency * (1.0 + $spread)}] [get_clocks clk]
set_clock_latency -min [expr {$latency * (1.0 - $spread)}] [get_clocks clk]
