# Flat timing of the strip in one mode at one corner: the final netlist of
# every level, the top's SPEF and each partition copy's own SPEF read at its
# instance path. It writes setup and hold slack over the whole strip, hold
# on the hops through each partition's boundary and between partitions, and
# the clock arrival without derates at every flip-flop and macro clock pin.
foreach lef $::env(LEFS) {
  read_lef $lef
}
set corner $::env(CORNER)
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
set_thread_count $::env(FLAT_THREADS)

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier pbc

read_spef $::env(TOP_SPEF)
set partitions {}
foreach inst [get_cells *] {
  # copies after the first get their own module names, such as pbc_lane_g_lane_1_u_lane
  set ref [get_property $inst ref_name]
  foreach level {pbc_lane pbc_packer} {
    if {$ref eq $level || [string match ${level}_* $ref]} {
      lappend partitions [get_full_name $inst]
      read_spef -path [get_full_name $inst] $::env(SPEF_$level)
    }
  }
}
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  error "flat timing: [llength $partitions] partition instances, $::env(PARTITION_COUNT) expected"
}

# wires first, so that the ports' reference register is taken with them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(REPORT) w]
puts $out "mode $::env(MODE) corner $corner"
proc ps {value} {
  return [format "%.1f" [sta::time_sta_ui $value]]
}
puts $out "setup worst [ps [sta::worst_slack_cmd max]] ps total [ps [sta::total_negative_slack_cmd max]] ps"
puts $out "hold worst [ps [sta::worst_slack_cmd min]] ps total [ps [sta::total_negative_slack_cmd min]] ps"

# the worst path of a kind, as slack, start and end
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%s ps %s -> %s" [ps [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# boundary pins of a partition copy, the clock left out
proc boundary {inst direction} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    if {[get_property $pin direction] eq $direction && ![string match */clk [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set packer [lsearch -inline -glob $partitions *packer*]
foreach inst $partitions {
  puts $out "hold into $inst: [worst min -through [boundary $inst input]]"
  puts $out "hold out of $inst: [worst min -through [boundary $inst output]]"
  puts $out "setup into $inst: [worst max -through [boundary $inst input]]"
  puts $out "setup out of $inst: [worst max -through [boundary $inst output]]"
}
foreach inst $partitions {
  if {$inst eq $packer} {
    continue
  }
  puts $out "hold $inst to $packer: [worst min -through [boundary $inst output] -through [boundary $packer input]]"
  puts $out "hold $packer to $inst: [worst min -through [boundary $packer output] -through [boundary $inst input]]"
}

# Insertion and skew are judged without derates: the clock arrival at every
# flip-flop and macro clock pin of the strip, by level.
unset_timing_derate
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
set groups {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set level top
  foreach inst $partitions {
    if {[string first "$inst/" $name] == 0} {
      set level $inst
      break
    }
  }
  dict lappend groups $level [get_property $pin arrival_max_rise]
  dict lappend groups all [get_property $pin arrival_max_rise]
}
foreach level [concat top $partitions all] {
  if {![dict exists $groups $level]} {
    error "flat timing: no clock pins in $level"
  }
  set times [dict get $groups $level]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  puts $out [format "insertion %-20s pins %6d min %6.1f mean %6.1f max %6.1f spread %6.1f ps" $level [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
# the trunk: the arrival at each partition's clock pin, and the partition's
# own insertion behind it
foreach inst $partitions {
  set pin [get_pins -of_objects [get_cells $inst] -filter "lib_pin_name == clk"]
  if {[llength $pin] != 1} {
    set pin [lsearch -inline -glob [get_pins -of_objects [get_cells $inst]] */clk]
  }
  set arrival [get_property $pin arrival_max_rise]
  set times [dict get $groups $inst]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  puts $out [format "trunk %-20s pin %6.1f ps partition mean %6.1f ps" $inst $arrival [expr {$sum / [llength $times] - $arrival}]]
}
close $out
