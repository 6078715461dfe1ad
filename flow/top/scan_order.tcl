# After the tree: each top chain keeps its flops and its ends, and its flops
# are taken in runs that share a leaf clock net. Two flops in a row on one
# leaf share their whole clock path, so the shift path between them needs no
# hold cells; the chain's hold cells go to the few steps between leaves. The
# runs follow the order of the stitch by location, so the wires stay short.
# Buffers that placement put on the chain's long wires are passed over; those
# left driving nothing go, and repair buffers the new wires again.
set block [ord::get_db_block]

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

set before 0
set after 0
set passed {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  # The end at the port: the port itself, or the first of the buffers before
  # it that drive the chain alone. A buffer that also drives logic keeps its
  # input, or the logic would read the new last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail_sink $scan_out
  set net [$scan_out getNet]
  while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]] && [sink_count $net] == 1} {
    set tail_sink [[$driver getInst] findITerm A]
    set net [$tail_sink getNet]
  }
  # the flops back to the partition pin, over the buffers between them
  set members {}
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set members [linsert $members 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_buffer $inst]} {
      lappend passed $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {[llength $members] == 0} {
    error "scan order: chain $chain has no top flops before its port"
  }
  # the start: the net that reaches the first flop from the partition
  set head [[[lindex $members 0] findITerm SI] getNet]

  # runs by leaf, in the order of each leaf's mean place in the chain
  set leaves {}
  set index 0
  set previous_leaf ""
  foreach inst $members {
    dict lappend leaves [leaf_of $inst] [list $index $inst]
    incr index
    if {[leaf_of $inst] ne $previous_leaf} {
      incr before
    }
    set previous_leaf [leaf_of $inst]
  }
  set runs {}
  dict for {leaf entries} $leaves {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    lappend runs [list [expr {$sum / [llength $entries]}] [lmap entry $entries {lindex $entry 1}]]
  }
  set order {}
  foreach run [lsort -real -index 0 $runs] {
    lappend order {*}[lindex $run 1]
  }

  # stitch again from the head through the new order to the end
  set previous $head
  set previous_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    if {[leaf_of $inst] ne $previous_leaf} {
      incr after
    }
    set previous_leaf [leaf_of $inst]
  }
  $tail_sink disconnect
  $tail_sink connect $previous
  puts "scan order: chain $chain, [llength $order] top flops in [dict size $leaves] leaf runs"
}

# passed-over buffers that now drive nothing, and the buffers behind them
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $passed {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set passed $kept
}
puts "scan order: leaf changes along the top chains $before before, $after after; $removed chain buffers removed"

# Stitching moved each scan_out port to its chain's last flop, and the nets
# that kept a port's name (a partition's scan output among them) would read
# as the port's net wherever names are matched, with two drivers.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[string map {[ _ ] _} [$bterm getName]]chain"
    incr renamed
  }
}
puts "scan order: $renamed nets named after a port that they do not reach renamed"
