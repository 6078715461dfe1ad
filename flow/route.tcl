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

read_db $::env(REPAIRED)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use $::env(REPAIR_FREE_CELLS)

set reports $::env(STAGE_DIR)
set summary [open $reports/summary.txt w]

# global route, which stops on overflow
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {[info exists ::env(SPINE_LAYER)]} {
  set spine [get_nets -quiet {clknet_clkspine_* clknet_clkpad_*}]
  if {[llength $spine]} {
    set_net_routing -layers $::env(SPINE_LAYER) $spine
  }
}
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
puts $summary [slack_line "global route"]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_global_route.txt

# repair on the routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
set names [instance_names]
set barred $::env(HOLD_REPAIR_DONT_USE)
if {$barred ne ""} {
  set_dont_use $barred
}
repair_timing -hold -setup_margin $::env(ROUTE_HOLD_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
if {$barred ne ""} {
  unset_dont_use $barred
}
check_hold_insertions $names route
detailed_placement
global_route -end_incremental
check_supplies route

estimate_parasitics -global_routing
puts $summary [slack_line "repaired"]
puts $summary [format "cell area %.2f um2" [cell_area]]
flush $summary
write_db $reports/global_route.odb

# Fill goes in ahead of the router, so that no decap cell lands on a
# finished wire.
filler_placement $::env(FILL_CELLS)
check_supplies route
check_placement -verbose

detailed_route -output_drc $reports/drc.rpt -verbose 1

set violations 0
if {[file exists $reports/drc.rpt]} {
  set file [open $reports/drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts $summary "router violations $violations"

# Extraction drops the router's patches, so the layout is written first.
write_db $reports/route.odb
write_def $reports/route.def
write_verilog $reports/route.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/route.spef
read_spef $reports/route.spef
puts $summary [slack_line "extracted"]
close $summary
