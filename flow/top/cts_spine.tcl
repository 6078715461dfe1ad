source flow/libs.tcl
set_thread_count $::env(CTS_THREADS)

read_db $::env(PLACED)
read_sdc $::env(SDC)
source flow/timing.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/top/spine.tcl
set_net_routing -layers $::env(SPINE_LAYER) [get_nets [lmap net $spine_nets {$net getName}]]
detailed_placement

# trees on the local nets and behind the top's clock gates
set tree_nets {}
foreach tap $taps {
  if {[lindex $tap 3] ne "partition"} {
    lappend tree_nets [[lindex $tap 2] getName]
  }
}
foreach iterm $gate_pins {
  set gated [[$iterm getInst] findITerm GCLK]
  if {[$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -clk_nets $tree_nets {*}$::env(CTS_TOOL_ARGS)
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# the clock pins below a net, through buffers and, unless asked to stop at
# them, through clock gates
proc sinks_below {net {stop_at_gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ($stop_at_gates && [string match ICG* [$master getName]])} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_below [$output getNet] $stop_at_gates]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A partition pin stands for its registers at the lanes' published insertion,
# so that every partition pin is held to the same arrival.
proc sink_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set arrival [midway [pin_of $iterm]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set arrival [expr {$arrival + $::env(PARTITION_INSERTION_PS)}]
    }
    set sum [expr {$sum + $arrival}]
  }
  expr {$sum / [llength $iterms]}
}

proc estimate {} {
  detailed_placement
  estimate_parasitics -placement
}

# Gates behind one local net get trees of their own, so a gate with few
# registers clocks them early. Trim cells ahead of its clock pin bring each
# gate to the reference of its local net, a high percentile of its gates'
# registers as first built.
set step $::env(SPINE_TRIM_STEP_PS)
set gate_groups {}
foreach tap $taps {
  if {[lindex $tap 3] eq "gates"} {
    set members {}
    foreach iterm [sinks_below [lindex $tap 2] 1] {
      set inst [$iterm getInst]
      set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks]} {
        lappend members [list $inst $sinks]
      }
    }
    lappend gate_groups $members
  }
}
set references {}
for {set round 0} {$round < $::env(GATE_TRIM_ROUNDS)} {incr round} {
  set added 0
  foreach members $gate_groups {
    set weighted {}
    foreach member $members {
      lassign $member inst sinks
      set mean [sink_mean $sinks]
      lappend weighted [list $mean [llength $sinks] $inst]
    }
    set weighted [lsort -real -index 0 $weighted]
    set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
    set running 0
    foreach entry $weighted {
      incr running [lindex $entry 1]
      if {$running >= $::env(GATE_REFERENCE_SHARE) * $total} {
        set reference [lindex $entry 0]
        break
      }
    }
    if {$round == 0} {
      lappend references $reference
    }
    set reference [lindex $references [lsearch -exact $gate_groups $members]]
    foreach entry $weighted {
      lassign $entry mean sinks inst
      set trims [expr {int(floor(($reference - $mean + 0.5 * $step) / $step))}]
      for {set trim 0} {$trim < $trims} {incr trim} {
        set clock_pin [get_pins [$inst getName]/CLK]
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        insert_buffer -buffer_cell $::env(SPINE_TRIM_BUFFER) -load_pins $clock_pin \
          -location [list [um $x] [um $y]] -buffer_name clkbuf_gate_trim -net_name clknet_gate_trim
        incr added
      }
    }
  }
  puts "spine: round $round of gate trims, $added cells"
  if {!$added} {
    break
  }
  estimate
}

# Each tap's registers arrive at its load's arrival (a partition pin, or the
# driver of a local net) plus the delay of the local tree behind it. Both run
# late on the routed layout against the placement estimate, the spine and its
# pads by one scale and each kind of local tree by its own. What is left
# after the scales is an offset for each tap, measured on the routed build
# without padding. With a published target, pad stages and trim cells bring
# every tap's registers to it on that prediction.
proc node_arrival {net} {
  set pin [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
  set edge [expr {[inverted $net] ? "fall" : "rise"}]
  expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2.0}
}

proc estimated {tap} {
  lassign $tap name node sink_net kind target tap_net
  set at_tap [midway [get_pins [[[$tap_net getFirstOutput] getInst] getName]/Y]]
  set at_target [midway [pin_of $target]]
  set inside [expr {$kind eq "partition" ? $::env(PARTITION_INSERTION_PS) : 0.0}]
  list $at_tap [expr {$at_target - $at_tap}] [expr {[sink_mean [sinks_below $sink_net]] - $inside - $at_target}] $inside
}

proc predicted {tap} {
  lassign $tap name node sink_net kind
  lassign [estimated $tap] at_tap chain behind inside
  set scales $::env(SPINE_ESTIMATE_SCALES)
  set offsets $::env(SPINE_TAP_OFFSETS)
  set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
  set chain_scale [dict get $scales [expr {$kind eq "partition" ? "pads" : "cells"}]]
  expr {[dict get $scales spine] * $at_tap + $chain_scale * $chain + [dict get $scales $kind] * $behind + $inside + $offset}
}

# Partition pins take pad stages until their registers are predicted within
# a stage of the target, then every tap takes delay cells until it is within
# half a cell. The last pad or delay cell is then made weaker where that
# brings its tap nearer.
proc last_cell {tap} {
  lassign $tap name node sink_net kind target tap_net
  set net [$target getNet]
  set found ""
  while {[$net getName] ne [$tap_net getName]} {
    set inst [[$net getFirstOutput] getInst]
    if {$found eq "" && [regexp {^clkdelay_} [$inst getName]]} {
      set found $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

set target $::env(SPINE_TARGET_PS)
if {$target ne ""} {
  set pads [lrepeat [llength $taps] 0]
  set cells [lrepeat [llength $taps] 0]
  foreach phase {pads cells} {
    for {set round 0} {$round < $::env(SPINE_ROUNDS)} {incr round} {
      set changed 0
      set index 0
      foreach tap $taps {
        set need [expr {$target - [predicted $tap]}]
        puts [format "spine: %s round %d %s %.1f ps early, %d pads, %d cells" $phase $round [lindex $tap 0] $need \
          [lindex $pads $index] [lindex $cells $index]]
        if {$phase eq "pads" && [lindex $tap 3] eq "partition" && $need > $::env(SPINE_PAD_STOP_PS)} {
          lset pads $index [expr {[lindex $pads $index] + 1}]
          incr changed
          set_chain $tap [lindex $pads $index] [lindex $cells $index]
        } elseif {$phase eq "cells" && $need > $::env(SPINE_CELL_STOP_PS)} {
          lset cells $index [expr {[lindex $cells $index] + 1}]
          incr changed
          set_chain $tap [lindex $pads $index] [lindex $cells $index]
        }
        incr index
      }
      if {!$changed} {
        break
      }
      estimate
    }
  }

  # fine step: each candidate cell tried on every tap at once
  set best {}
  foreach tap $taps {
    set cell [last_cell $tap]
    lappend best [list [expr {abs($target - [predicted $tap])}] [expr {$cell eq "" ? "" : [[$cell getMaster] getName]}]]
  }
  foreach master $::env(SPINE_FINE_CELLS) {
    foreach tap $taps {
      set cell [last_cell $tap]
      if {$cell ne ""} {
        $cell swapMaster [$db findMaster $master]
      }
    }
    estimate
    set index 0
    foreach tap $taps {
      set cell [last_cell $tap]
      set miss [expr {abs($target - [predicted $tap])}]
      if {$cell ne "" && $miss < [lindex $best $index 0]} {
        lset best $index [list $miss [[$cell getMaster] getName]]
      }
      incr index
    }
  }
  set index 0
  foreach tap $taps {
    set cell [last_cell $tap]
    if {$cell ne ""} {
      $cell swapMaster [$db findMaster [lindex $best $index 1]]
    }
    incr index
  }
  estimate
  foreach tap $taps pad $pads cell $cells {
    puts [format "spine: %s %d pads, %d cells, last cell %s, %.1f ps from the target" [lindex $tap 0] $pad $cell \
      [expr {[last_cell $tap] eq "" ? "none" : [[[last_cell $tap] getMaster] getName]}] [expr {[predicted $tap] - $target}]]
  }
}

# the spine, its taps and pads keep to one layer at double width
set_net_routing -layers $::env(SPINE_LAYER) [get_nets [lmap net $spine_nets {$net getName}]]

check_placement -verbose
source flow/top/scan_order.tcl
estimate_parasitics -placement

set reports $::env(STAGE_DIR)
set out [open $reports/taps.txt w]
set node_names [lmap net $node_nets {$net getName}]
foreach tap $taps {
  lassign $tap name node sink_net kind target tap_net
  set chain {}
  set net [$target getNet]
  while {[lsearch -exact $node_names [$net getName]] < 0} {
    set inst [[$net getFirstOutput] getInst]
    lappend chain [[$inst getMaster] getName]
    set net [[$inst findITerm A] getNet]
  }
  lassign [estimated $tap] at_tap length behind inside
  puts $out [format "%-24s %-24s %2d cells from its node  tap %6.1f chain %6.1f tree %6.1f registers %6.1f ps, predicted %6.1f ps" \
    $name [[$target getInst] getName] [llength $chain] $at_tap $length $behind \
    [expr {$at_tap + $length + $behind + $inside}] [predicted $tap]]
}
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_clock_skew -include_internal_latency > $reports/skew.txt

# the path of the tree from clk to each partition clock pin: its buffers,
# their cells and the arrival at the pin
set out [open $reports/branches.txt w]
unset_timing_derate
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == clk"]
  set chain {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend chain [[$cell getMaster] getName]
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  puts $out [format "%-24s arrival %6.1f ps  %d buffers: %s" [$inst getName] \
    [get_property $pin arrival_max_rise] [llength $chain] [join [lreverse $chain] " "]]
}
close $out

write_db $reports/cts.odb
write_def $reports/cts.def
write_verilog $reports/cts.v
