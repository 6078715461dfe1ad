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

set routed $::env(STAGE_DIR)
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "$routed/route" : "$routed/eco_[expr {$round - 1}]"}]
read_db $input.odb
source $::env(SET_RC_TCL)

# The wires come before the constraints, as in sign-off, because the ports'
# reference register is taken from the clock arrivals when the SDC is read.
read_spef $input.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use $::env(REPAIR_FREE_CELLS)

set summary [open $routed/eco_summary_$round.txt w]
puts $summary "round $round"
puts $summary [slack_line [expr {$round == 1 ? "routed" : "extracted"}]]

# Sign-off read the packer's hold at FF 1.9 ps and the lane's setup at SS
# 3.3 ps below this session, so slack under these margins counts as a miss.
set margin [sta::time_ui_sta $::env(ECO_HOLD_MARGIN)]
set setup_margin [sta::time_ui_sta $::env(ECO_SETUP_MARGIN)]
set missed 0
foreach scene [sta::scenes] {
  if {[sta::worst_slack_scene $scene max] < $setup_margin || [sta::worst_slack_scene $scene min] < $margin} {
    set missed 1
  }
}

# Input ports get a hold margin of their own (ECO_INPUT_HOLD_MARGIN). The
# strip's ports are timed from the mean arrival over every register of the
# strip, the partitions' included, while the top's constraints count from its
# own registers alone; and sign-off read a partition's input hold up to 5 ps
# below this session's, at FF and at TT, which the flow does not time.
source flow/eco_hold_cells.tcl
set input_margin $::env(ECO_INPUT_HOLD_MARGIN)
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set skip 0
  foreach pattern $::env(ECO_INPUT_HOLD_SKIP) {
    if {[string match $pattern [get_full_name $port]]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend data_inputs $port
  }
}
if {$input_margin > 0 && [input_hold_misses FF $input_margin $data_inputs] > 0} {
  set missed 1
}

# one round of repair on the extracted wires, then the router again
if {$missed} {
  remove_fillers
  if {[info exists ::env(SPINE_LAYER)]} {
    set spine [get_nets -quiet {clknet_clkspine_* clknet_clkpad_*}]
  if {[llength $spine]} {
    set_net_routing -layers $::env(SPINE_LAYER) $spine
  }
  }
  global_route -start_incremental
  puts $summary "hold cells made smaller: [trim_hold_cells SS FF $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]"
  puts $summary "hold cells bypassed: [bypass_hold_cells SS {FF SS} $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  set names [instance_names]
  set barred $::env(HOLD_REPAIR_DONT_USE)
  if {$barred ne ""} {
    set_dont_use $barred
  }
  repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)
  if {$barred ne ""} {
    unset_dont_use $barred
  }
  puts $summary "cells made slower on hold paths: [slow_hold_paths SS FF $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]"
  puts $summary "hold ends padded: [pad_hold_ends SS FF $::env(ECO_HOLD_MARGIN) [lindex $::env(REPAIR_FREE_CELLS) 0] 40]"
  if {$input_margin > 0} {
    puts $summary "input ends padded: [pad_input_holds SS FF $input_margin $data_inputs [lindex $::env(REPAIR_FREE_CELLS) 0] $::env(ECO_SETUP_MARGIN)]"
  }
  puts $summary "hold inputs padded: [pad_hold_inputs SS FF $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_WINDOW_CELLS)]"
  puts $summary "steps on narrow windows: [center_windows SS {FF SS} $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_WINDOW_CELLS) 12]"
  check_hold_insertions $names eco
  puts $summary [slack_line "repaired"]
  detailed_placement
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  check_supplies eco
  check_placement -verbose
  detailed_route -output_drc $routed/eco_drc.rpt -verbose 1
} else {
  puts $summary "no miss, layout unchanged"
}

# Extraction drops the router's patches, so the layout is written first. The
# next round, if any, starts from this layout and its wires.
write_db $routed/eco_$round.odb
write_def $routed/eco_$round.def
if {$missed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $routed/eco_$round.spef
  read_spef $routed/eco_$round.spef
  puts $summary [slack_line "extracted"]
}
close $summary
