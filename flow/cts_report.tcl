source flow/libs.tcl

read_db $::env(BUILT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
estimate_parasitics -placement

set corner $::env(CORNER)
set reports $::env(STAGE_DIR)
set out [open $reports/report_$corner.txt w]

# slack with the constraints' derates
puts $out [format "corner %s" $corner]
puts $out [format "setup worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.txt

# Insertion and spread are judged without derates, so the late arrival is
# the nominal one.
unset_timing_derate

# sinks: every flop and macro clock pin
set flop_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
    lappend flop_pins $pin
  }
}
set macro_pins {}
foreach macro [get_cells -hier * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}

proc arrival_figures {label pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max_rise}]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {$sum / [llength $times]}]
  return [format "%-8s %6d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f  worst slew %5.1f" \
    $label [llength $pins] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
}

puts $out "insertion from clk (ps, no derates)"
puts $out [arrival_figures flops $flop_pins]
puts $out [arrival_figures macros $macro_pins]
puts $out [arrival_figures all [concat $flop_pins $macro_pins]]

# latest macro pins, to see which hang off the tree late or early
foreach pin $macro_pins {
  lappend ranked [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
foreach entry [lsort -real -index 0 $ranked] {
  puts $out [format "  %6.1f %s" {*}$entry]
}

# clock buffers: every buffer whose output drives a clock pin network
set count 0
set area 0.0
foreach inst [get_cells -hier *] {
  set cell [get_property $inst ref_name]
  if {![string match BUF* $cell]} {
    continue
  }
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength [get_property $output clocks]]} {
    incr count
    set area [expr {$area + [get_property [get_lib_cells */$cell] area]}]
  }
}
puts $out [format "clock buffers %d, %.2f um2" $count $area]
close $out
