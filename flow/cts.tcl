source flow/libs.tcl
set_thread_count $::env(CTS_THREADS)

read_db $::env(PLACED)
read_sdc $::env(SDC)
source flow/timing.tcl
set_dont_use $::env(PLACE_DONT_USE)

# The platform estimates clock wires at 51 ohm/um, nearly three times what the
# tree gets on M5, which would make the builder add buffers it does not need.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# Each macro clock pin has a gate of its own from the RTL. The gates leave the
# clock net until the register tree stands, so that the builder does not put
# the macros on a tree of their own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is on clk without a gate"
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend macro_gates [list $iterm $load]
      break
    }
  }
}
foreach pair $macro_gates {
  [lindex $pair 0] disconnect
}
puts "macro clock gates detached: [llength $macro_gates]"

# Registers behind a clock gate are the large majority, and the port budgets
# count from their mean arrival. A gate scales from SS to FF unlike the buffer
# that takes its place in an ungated branch, so ungated port registers were
# clocked up to 10 ps early at SS and late at FF. Each small group of them gets
# a gate of its own, always enabled, and the builder balances it with the rest.
proc port_registers {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || [string match scan_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set inst [$block findInst [get_name [get_property $pin instance]]]
      if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {[$iterm getNet] eq $clock_net} {
        dict set found [$inst getName] $iterm
      }
    }
  }
  return [dict values $found]
}

set port_clock_pins [port_registers]
set groups {}
set cell_size $::env(PORT_GATE_DIAMETER)
foreach iterm $port_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set key [list [expr {int($x / 1000.0 / $cell_size)}] [expr {int($y / 1000.0 / $cell_size)}]]
  dict lappend groups $key [list $x $y $iterm]
}
set db [ord::get_db]
set gate_master [$db findMaster $::env(PORT_GATE_CELL)]
set high_master [$db findMaster $::env(PORT_GATE_TIE_HIGH)]
set low_master [$db findMaster $::env(PORT_GATE_TIE_LOW)]
set gate_count 0
dict for {key members} $groups {
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $::env(PORT_GATE_GROUP)} {
    set group [lrange $members $first [expr {$first + $::env(PORT_GATE_GROUP) - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set gate [odb::dbInst_create $block $gate_master port_gate_$gate_count]
    set high [odb::dbInst_create $block $high_master port_gate_high_$gate_count]
    set low [odb::dbInst_create $block $low_master port_gate_low_$gate_count]
    set enable [odb::dbNet_create $block port_gate_enable_$gate_count]
    set test [odb::dbNet_create $block port_gate_test_$gate_count]
    set gated [odb::dbNet_create $block port_gate_clk_$gate_count]
    [$high findITerm H] connect $enable
    [$low findITerm L] connect $test
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $test
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GCLK] connect $gated
    $gated setSigType CLOCK
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $gated
    }
    foreach inst [list $gate $high $low] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr gate_count
  }
}
detailed_placement
puts "port gates: $gate_count for [llength $port_clock_pins] ungated port registers"

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_ARGS)

# the ungated part of the tree: nets reached from clk through buffers alone
proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Each macro gate stands beside its macro pin and hangs on the ungated tree,
# preferably on the branch that clocks the registers capturing its macro's read
# data, so that the read cycle's launch and capture clocks share the tree as far
# down as possible. The net is chosen by measurement after the register tree is
# built (below). Both gates of a 1R1W macro take the same net.
set ungated [ungated_nets $clock_net]
set ungated_names [lmap net $ungated {$net getName}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  foreach name {A CLK} {
    set input [[$driver getInst] findITerm $name]
    if {$input ne "NULL"} {
      return [$input getNet]
    }
  }
  return "NULL"
}

# the ungated net that a register's clock path leaves the ungated tree from
proc ungated_ancestor {iterm ungated_names} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getName] ni $ungated_names} {
    set net [driver_input $net]
  }
  return $net
}

set flop_pins {}
set flop_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
    lappend flop_pins $pin
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "macro gates: registers' mean arrival %.1f ps" $flop_mean]

# clock pins of each macro in the timer, by the database's instance name
set macro_clock_pins {}
foreach cell [get_cells -hier * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend macro_clock_pins [get_full_name $cell] $pin
    }
  }
}

# gates of each macro, placed beside their pins
set gates_of {}
set macro_pin_of {}
foreach pair $macro_gates {
  lassign $pair gate_clock macro_pin
  set gate [$gate_clock getInst]
  lassign [$macro_pin getAvgXY] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict lappend gates_of [[$macro_pin getInst] getName] $gate_clock
  dict lappend macro_pin_of [[$macro_pin getInst] getName] $macro_pin
}

# a net and every ungated net above it
proc branch_nets {net ungated_names} {
  set nets {}
  while {$net ne "NULL" && [$net getName] in $ungated_names} {
    lappend nets $net
    set net [driver_input $net]
  }
  return $nets
}

# ungated nets that drive flip-flop clock pins
set leaves {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}

proc nearest_leaf {x y leaves} {
  set nearest "NULL"
  set best_distance inf
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $net
    }
  }
  return $nearest
}

# ungated nets whose driver lies within a distance in um
proc nets_near {x y nets reach} {
  set near {}
  set reach [expr {$reach * 1000}]
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      lappend near $net
    }
  }
  return $near
}

proc sink_spread {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

set connected_pins {}

# a chain of delay buffers on a net, beside a macro's gates; returns the net at its end and
# the chain's buffers and nets
set ::delay_count 0
proc macro_delay_chain {net count x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_MACRO_DELAY_CELL)]
  set insts {}
  set nets {}
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master macro_delay_$::delay_count]
    set output [odb::dbNet_create $block macro_delay_net_$::delay_count]
    incr ::delay_count
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
    lappend nets $output
    set net $output
  }
  return [list $net $insts $nets]
}

proc remove_delay_chain {chain} {
  foreach buffer [lindex $chain 1] {
    odb::dbInst_destroy $buffer
  }
  foreach net [lindex $chain 2] {
    odb::dbNet_destroy $net
  }
}

proc latest_macro_pin {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

dict for {macro_name gate_clocks} $gates_of {
  set macro [$block findInst $macro_name]
  set outputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == output"]
  set votes {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set inst [$block findInst [get_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set branch [ungated_ancestor [$inst findITerm CLK] $ungated_names]
    if {$branch ne "NULL"} {
      dict incr votes [$branch getName]
    }
  }
  if {[dict size $votes] == 0} {
    error "macro $macro_name: no register captures its read data"
  }
  set branch ""
  set captures 0
  dict for {name count} $votes {
    if {$count > $captures} {
      set branch $name
      set captures $count
    }
  }

  # Every net of that branch, from the capture registers' leaf up to the root,
  # of the branch of the leaf nearest the macro pin, and every ungated net
  # driven from within a cluster's diameter of the pin is tried with the gates
  # on it. The one that leaves the partition's sinks the least spread is kept,
  # and of two within a picosecond the one that brings the macro pins nearer
  # the registers' mean arrival. A net far from the macro slows every sink
  # below it by the wire to the gate, which the spread shows.
  set pins [dict get $macro_clock_pins [string map {\\ {}} $macro_name]]
  lassign [[lindex [dict get $macro_pin_of $macro_name] 0] getAvgXY] found x y
  set candidates [concat [branch_nets [$block findNet $branch] $ungated_names] \
    [branch_nets [nearest_leaf $x $y $leaves] $ungated_names] [nets_near $x $y $ungated $::env(CTS_CLUSTER_DIAMETER)]]
  # Where every net clocks the macro ahead of the registers, the gates may also hang behind a
  # chain of up to CTS_MACRO_DELAY_MAX delay buffers on the net, which the same measure judges.
  set best ""
  foreach net [lsort -unique $candidates] {
    for {set delays 0} {$delays <= $::env(CTS_MACRO_DELAY_MAX)} {incr delays} {
      set chain [macro_delay_chain $net $delays $x $y]
      foreach gate_clock $gate_clocks {
        $gate_clock connect [lindex $chain 0]
      }
      estimate_parasitics -placement
      set arrival [latest_macro_pin $pins]
      set spread [sink_spread [concat $flop_pins $connected_pins $pins]]
      set error [expr {abs($arrival - $flop_mean)}]
      if {$best eq "" || $spread < $best_spread - 1.0 || ($spread < $best_spread + 1.0 && $error < $best_error)} {
        set best $net
        set best_delays $delays
        set best_spread $spread
        set best_error $error
        set best_arrival $arrival
      }
      foreach gate_clock $gate_clocks {
        $gate_clock disconnect
      }
      remove_delay_chain $chain
    }
  }
  set chain [macro_delay_chain $best $best_delays $x $y]
  foreach gate_clock $gate_clocks {
    $gate_clock connect [lindex $chain 0]
  }
  lappend connected_pins {*}$pins
  puts [format "macro gates of %s on %s behind %d delay buffers, pins at %.1f ps against %.1f, sinks spread %.1f ps, branch %s of %d capture registers" \
    $macro_name [$best getName] $best_delays $best_arrival $flop_mean $best_spread $branch $captures]
}
estimate_parasitics -placement

# The partition's published insertion holds in the strip, where a strong
# buffer of the top drives the clock pin. Routed, each tree came in under it
# there (the lane by 50 ps), since the tree is built against the driving
# cell of the constraints. Buffers in a row ahead of the root, beside it,
# make up the difference: every sink of the partition gets the same delay.
set root_delay $::env(CTS_ROOT_DELAY)
if {[llength $root_delay] > 0} {
  set loads [$clock_net getITerms]
  if {[llength $loads] != 1} {
    error "root delay: clk has [llength $loads] loads, one root buffer expected"
  }
  set count 0
  foreach cell $root_delay {
    set root [[lindex [$clock_net getITerms] 0] getInst]
    lassign [[$root findITerm A] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbuf_root_delay -net_name clknet_root_delay]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr count
  }
  puts "root delay: $count buffers ahead of the tree's root ([join $root_delay { }])"
}

detailed_placement
check_placement -verbose

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_clock_skew > $reports/skew.txt

write_db $reports/cts.odb
write_def $reports/cts.def
write_verilog $reports/cts.v
