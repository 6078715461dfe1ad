source flow/slack.tcl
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
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$level.spef
read_spef $reports/$level.spef

set summary [open $reports/summary.txt w]
puts $summary [slack_line "extracted"]
set total [cell_area]
puts $summary [format "cell area %.2f um2" $total]

# hold cells of both repairs, by the names that the repair gives them
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
puts $summary [format "hold cells %d, %.2f um2, %.2f%% of the cell area" $count $area [expr {100.0 * $area / $total}]]
close $summary
report_corners $reports
report_clock_skew > $reports/skew.txt
