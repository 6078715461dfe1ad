source flow/slack.tcl
source flow/hold_cells.tcl
foreach lef $::env(LEFS) {
  read_lef $lef
}

# setup is repaired at SS and hold at SS and FF, both in one session
set corners $::env(REPAIR_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(REPAIR_THREADS)

read_db $::env(BUILT)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use $::env(REPAIR_FREE_CELLS)

# supplies of the tree buffers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
check_supplies repair

set reports $::env(STAGE_DIR)
set summary [open $reports/summary.txt w]

estimate_parasitics -placement
puts $summary [slack_line "after tree"]
puts $summary [format "cell area after tree %.2f um2" [cell_area]]

repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement
puts $summary [slack_line "after setup"]

set before [cell_area]
set names [instance_names]

# cells barred from the hold repair alone, to steer it to the delay cells
set barred $::env(HOLD_REPAIR_DONT_USE)
if {$barred ne ""} {
  set_dont_use $barred
}
repair_timing -hold -setup_margin $::env(REPAIR_HOLD_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
if {$barred ne ""} {
  unset_dont_use $barred
}
check_hold_insertions $names repair
detailed_placement
estimate_parasitics -placement
puts $summary [slack_line "after hold"]

# Hold cells on the port paths take the last of their setup slack. The
# setup pass sizes them and their neighbours, and removes none.
repair_timing -setup -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
puts $summary [slack_line "setup again"]

set total [cell_area]
lassign [hold_cells] count added kinds
puts $summary [hold_cell_line $total]
puts $summary [format "cell area %.2f um2, %.2f um2 before hold repair" $total $before]
dict for {name number} $kinds {
  puts $summary [format "  %-24s %d" $name $number]
}
close $summary
if {$added > $::env(HOLD_AREA_PERCENT) / 100.0 * $total} {
  error "repair: hold cells take more than $::env(HOLD_AREA_PERCENT)% of the cell area"
}

check_placement -verbose
check_supplies repair
report_corners $reports

write_db $reports/repair.odb
write_def $reports/repair.def
write_verilog $reports/repair.v
