source flow/slack.tcl
source flow/hold_cells.tcl
foreach lef $::env(LEFS) {
  read_lef $lef
}

set corners $::env(REPAIR_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(ROUTED)
set level $::env(LEVEL)
set reports $::env(STAGE_DIR)

# Extraction drops the router's patches, so the layout is written first.
write_db $reports/$level.odb
write_def $reports/$level.def
write_verilog $reports/$level.v

source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$level.spef
read_spef $reports/$level.spef

# wires first, so that the ports' reference register is taken with them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set summary [open $reports/summary.txt w]
puts $summary [slack_line "extracted"]
set total [cell_area]
puts $summary [format "cell area %.2f um2" $total]

puts $summary [hold_cell_line $total]
close $summary
report_corners $reports
report_clock_skew > $reports/skew.txt
