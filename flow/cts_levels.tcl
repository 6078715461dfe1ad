source flow/libs.tcl
read_db $::env(BUILT)
read_sdc $::env(SDC)
source flow/timing.tcl
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# figures without derates, as in the top's branches.txt
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc maximum {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  tcl::mathfunc::max {*}$values
}

proc span {iterms} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {([maximum $xs] - [tcl::mathfunc::min {*}$xs] + [maximum $ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_pins [string map {[ \\[ ] \\]} $name]
}

# a load that passes the clock on, and its output
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [$inst findITerm GCLK]
  }
  if {([string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]) && $pin eq "A"} {
    return [$inst findITerm Y]
  }
  return "NULL"
}

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      return macro
    }
    return partition
  }
  return register
}

# walk the tree from the clock port, level 1 being the cells that clk drives
set clock_net [[$block findBTerm clk] getNet]
set queue [list [list $clock_net 0 {}]]
set cells {}
set sinks {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level chain
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [tree_output $iterm]
    if {$output ne "NULL"} {
      set inst [$iterm getInst]
      set next [$output getNet]
      lappend cells [list [expr {$level + 1}] $inst $iterm $next]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$level + 1}] [concat $chain [list $inst]]]
      }
    } else {
      lappend sinks [list $level [sink_kind $iterm] $iterm $chain]
    }
  }
}

# per cell: load, wire, slew at its input
set rows {}
foreach entry $cells {
  lassign $entry level inst input net
  set master [[$inst getMaster] getName]
  set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
  set loads {}
  set sink_loads {}
  set child_count 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      if {[tree_output $iterm] eq "NULL"} {
        lappend sink_loads $iterm
      } else {
        incr child_count
      }
    }
  }
  set wire [expr {$net eq "NULL" ? 0.0 : [span [concat [list [$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]]] $loads]]}]
  set load 0.0
  if {$net ne "NULL"} {
    set timer_net [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
    set load [expr {[$timer_net capacitance $corner max] * 1e15}]
  }
  set pin [timer_pin $input]
  set slew [get_property $pin slew_max_rise]
  set arrival [get_property $pin arrival_max_rise]
  lappend rows [list $level $kind $master [llength $loads] [llength $sink_loads] $child_count \
    [span $sink_loads] $wire $load $slew $arrival]
}

set out [open $::env(REPORT) w]
puts $out "tree of clk in $::env(BUILT), SS, placement estimates, clock wires on $::env(CTS_CLOCK_LAYER), no derates"
puts $out ""
puts $out [format "%-5s %6s %5s %-44s %6s %7s %8s %9s %9s %9s %9s %9s" level buffers gates cells sinks \
  clusters diameter "wire um" fanout "load fF" "slew in" "arr in"]
set levels [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
foreach level $levels {
  set here [lsearch -all -inline -index 0 $rows $level]
  set buffers [llength [lsearch -all -index 1 $here buffer]]
  set gates [llength [lsearch -all -index 1 $here gate]]
  set masters {}
  foreach row $here {
    set name [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} [lindex $row 2]]
    dict incr masters $name
  }
  set names [join [lmap {name count} [lsort -stride 2 -index 0 $masters] {string cat $count "x" $name}] " "]
  set sink_count [tcl::mathop::+ {*}[lmap row $here {lindex $row 4}]]
  set clusters [lsearch -all -inline -regexp -index 4 $here {^[1-9]}]
  set diameters [lmap row $clusters {lindex $row 6}]
  puts $out [format "%-5d %6d %5d %-44s %6d %7d %4.1f/%-4.1f %4.0f/%-4.0f %4.1f/%-4d %4.1f/%-4.1f %4.1f/%-4.1f %9.1f" \
    $level $buffers $gates $names $sink_count [llength $clusters] [mean $diameters] [maximum $diameters] \
    [mean [lmap row $here {lindex $row 7}]] [maximum [lmap row $here {lindex $row 7}]] \
    [mean [lmap row $here {lindex $row 3}]] [maximum [lmap row $here {lindex $row 3}]] \
    [mean [lmap row $here {lindex $row 8}]] [maximum [lmap row $here {lindex $row 8}]] \
    [mean [lmap row $here {lindex $row 9}]] [maximum [lmap row $here {lindex $row 9}]] \
    [mean [lmap row $here {lindex $row 10}]]]
}
puts $out "(pairs are mean/max; sinks are those a level's cells drive directly; arr in is the mean arrival at the cells' inputs, ps)"

# sinks by depth
puts $out ""
puts $out [format "%-10s %7s %7s %7s %9s %9s %9s" kind sinks "depth" "" "arr min" "arr mean" "arr max"]
foreach kind {register partition macro} {
  set group [lsearch -all -inline -index 1 $sinks $kind]
  if {[llength $group] == 0} {
    continue
  }
  set depths [lmap sink $group {lindex $sink 0}]
  set arrivals [lmap sink $group {get_property [timer_pin [lindex $sink 2]] arrival_max_rise}]
  puts $out [format "%-10s %7d %3d-%-3d %7s %9.1f %9.1f %9.1f" $kind [llength $group] \
    [tcl::mathfunc::min {*}$depths] [maximum $depths] "" \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [maximum $arrivals]]
  set histogram {}
  foreach depth $depths {
    dict incr histogram $depth
  }
  puts $out "           depth: [join [lmap {depth count} [lsort -stride 2 -integer -index 0 $histogram] {string cat $depth ":" $count}] { }]"
}

# the branch to each partition pin, stage by stage
set partitions [lsearch -all -inline -index 1 $sinks partition]
foreach sink $partitions {
  lassign $sink level kind iterm chain
  puts $out ""
  puts $out [format "branch to %s, arrival %.1f ps" [[$iterm getInst] getName] \
    [get_property [timer_pin $iterm] arrival_max_rise]]
  puts $out [format "  %-5s %-22s %9s %7s %8s %9s %8s %8s" level cell "wire um" fanout "sinks" "load fF" "slew in" "arr in"]
  set stage 0
  foreach inst $chain {
    incr stage
    set row [lindex $rows [lsearch -exact -index 1 $cells $inst]]
    lassign $row level kind master fanout sink_count children diameter wire load slew arrival
    puts $out [format "  %-5d %-22s %9.1f %7d %8d %9.1f %8.1f %8.1f" $stage $master $wire $fanout $sink_count $load $slew $arrival]
  }
}
close $out
