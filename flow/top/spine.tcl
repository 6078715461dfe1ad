# The strip's clock spine: a chain of buffers along the corridor from the
# clock pin to the packer, one stage at each partition's clock pin and one
# halfway to the first lane for the distributor region. Every partition pin
# and every local net of the top's own registers is a tap on the node
# nearest to it. Positions come from the die and the partition pins alone,
# so the spine and its taps do not move with placement.
set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_y $::env(SPINE_Y)
set spine_master [$db findMaster $::env(SPINE_CELL)]
set tap_master [$db findMaster $::env(SPINE_TAP_CELL)]
set even_master [$db findMaster $::env(SPINE_TAP_EVEN_CELL)]
set local_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set root_master [$db findMaster $::env(SPINE_ROOT_CELL)]
set trim_master [$db findMaster $::env(SPINE_TRIM_BUFFER)]
set clock_net [[$block findBTerm clk] getNet]
create_ndr -name spine_rule -width $::env(SPINE_NDR_WIDTH) -spacing $::env(SPINE_NDR_SPACING)
set spine_nets {}
set count 0

proc um {dbu} {
  global units
  expr {double($dbu) / $units}
}

proc place_cell {master prefix x y input} {
  global block units count
  set inst [odb::dbInst_create $block $master ${prefix}_$count]
  set net [odb::dbNet_create $block clknet_${prefix}_$count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  incr count
  return $net
}

# inversions from the clock pin to a net
proc inverted {net} {
  set count 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $count
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set count [expr {1 - $count}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# a tap cell restores the clock's sense: an inverter behind an inverted net,
# a buffer behind a true one
proc tap_master {input} {
  global tap_master even_master
  expr {[inverted $input] ? $tap_master : $even_master}
}

proc spine_stage {master x y input} {
  global spine_nets
  set net [place_cell $master clkspine $x $y $input]
  assign_ndr -ndr spine_rule -net [$net getName]
  lappend spine_nets $net
  return $net
}

# loads of the clock pin: partition pins, the top's clock gates and registers
set partition_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $gate_pins $register_pins] {
  $iterm disconnect
}

# nodes: the clock pin, halfway to the first lane, then every partition pin
set pin_x {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_x [list [um $x] $iterm]
}
set pin_x [lsort -real -index 0 $pin_x]
set first_x [lindex $pin_x 0 0]
set node_x [list $::env(SPINE_ROOT_X) [expr {($::env(SPINE_ROOT_X) + $first_x) / 2.0}]]
foreach pair $pin_x {
  lappend node_x [lindex $pair 0]
}
set net [spine_stage $root_master [lindex $node_x 0] $spine_y $clock_net]
set node_nets [list $net]
foreach x [lrange $node_x 1 end] {
  set net [spine_stage $spine_master $x $spine_y $net]
  lappend node_nets $net
}
puts "spine: [llength $node_x] stages at [join [lmap x $node_x {format %.1f $x}] { }] um"

proc nearest_node {x} {
  global node_x
  set best 1
  for {set index 1} {$index < [llength $node_x]} {incr index} {
    if {abs([lindex $node_x $index] - $x) < abs([lindex $node_x $best] - $x)} {
      set best $index
    }
  }
  return $best
}

# Taps: a small cell at the node for each partition pin and for each node's
# local nets of the top's gates and registers, so that every node carries the
# same light load whatever is padded behind a tap. The distributor region's
# sinks all go to the node between the clock pin and the first lane.
set taps {}
foreach pair $pin_x {
  lassign $pair x iterm
  set node [lsearch -real -exact $node_x $x]
  set input [lindex $node_nets $node]
  set tap_net [place_cell [tap_master $input] clktap $x $spine_y $input]
  $iterm connect $tap_net
  lappend taps [list "partition at node $node" $node $tap_net partition $iterm $tap_net]
}
set region_edge [um [[[[lindex $pin_x 0 1] getInst] getBBox] xMin]]
foreach kind {gates registers} pins [list $gate_pins $register_pins] {
  set groups {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set node [expr {[um $x] < $region_edge ? 1 : [nearest_node [um $x]]}]
    dict lappend groups $node $iterm
  }
  foreach node [lsort -integer [dict keys $groups]] {
    set x [lindex $node_x $node]
    set input [lindex $node_nets $node]
    set tap_net [place_cell [tap_master $input] clktap $x $spine_y $input]
    set local_net [place_cell $local_master clklocal $x $spine_y $tap_net]
    foreach iterm [dict get $groups $node] {
      $iterm connect $local_net
    }
    set driver [[$local_net getFirstOutput] getInst]
    lappend taps [list "$kind at node $node" $node $local_net $kind [$driver findITerm A] $tap_net]
    puts [format "spine: local net %s at node %d (%.1f um), %d %s" [$local_net getName] $node $x \
      [llength [dict get $groups $node]] $kind]
  }
}

# The chain between a tap cell and its load, made again at each call: pad
# stages of the spine's own cell and wire, laid back and forth about the
# node at the spine's pitch, then delay cells, then an
# inverter where the count of stages would leave the clock inverted.
proc set_chain {tap pads cells} {
  global block spine_master trim_master tap_master spine_nets node_x spine_y
  lassign $tap name node sink_net kind target tap_net
  set net [$target getNet]
  $target disconnect
  while {[$net getName] ne [$tap_net getName]} {
    set inst [[$net getFirstOutput] getInst]
    set input [[$inst findITerm A] getNet]
    set spine_nets [lmap kept $spine_nets {expr {[$kept getName] eq [$net getName] ? [continue] : $kept}}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  set x [lindex $node_x $node]
  for {set pad 1} {$pad <= $pads} {incr pad} {
    set net [place_cell $spine_master clkpad [expr {$x + ($pad % 2 ? 0.5 : -0.5) * $::env(SPINE_PAD_PITCH)}] $spine_y $net]
    assign_ndr -ndr spine_rule -net [$net getName]
    lappend spine_nets $net
  }
  for {set cell 0} {$cell < $cells} {incr cell} {
    set net [place_cell $trim_master clkdelay $x $spine_y $net]
  }
  if {[inverted $net]} {
    set net [place_cell $tap_master clkfix $x $spine_y $net]
  }
  $target connect $net
}
