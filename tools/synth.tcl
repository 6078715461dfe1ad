# synthesis of one level, driven by the variables that tools/tools.mk exports

set top $env(LEVEL)
set out $env(SYNTH_DIR)

set_thread_count $env(SYNTH_THREADS)

# libraries: the first sets the time unit, macros come last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $env(SET_RC_TCL)
set_layout_estimate -figures [list leak_price $env(LEAK_PRICE)]

# flops without a scan twin and other flavours than LVT stay out, so that every
# flop can become an SDFH after the floorplan
set_dont_use $env(DONT_USE_CELLS)

# registers pair by name with the RTL for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_design_rules -same_polarity -keep_macros

set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits $env(CLOCK_GATE_MIN_BITS)

# partitions stay black boxes at the top
set read_options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$env(RTL_FILES)

read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# the planned insertion as placement times it; a given latency also stops
# synthesis from charging its own tree estimate against the ports
set latency $env(CLOCK_LATENCY_PS)
set spread $env(LATENCY_SPREAD)
set_clock_latency -max [expr {$latency * (1.0 + $spread)}] [get_clocks clk]
set_clock_latency -min [expr {$latency * (1.0 - $spread)}] [get_clocks clk]

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
