# Holds a placed partition to its floorplan and scan targets. Prints one line
# for each failure and ends with an error if there is any.
source flow/libs.tcl
read_db $::env(PLACED)

set block [ord::get_db_block]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# outline
set die [$block getDieArea]
set height [um [$die dy]]
if {abs($height - $::env(PARTITION_HEIGHT)) > 0.001} {
  fail "die height $height um, not $::env(PARTITION_HEIGHT)"
}

# starting utilization, from the cell area that the floorplan sized the outline by
set outline [open $::env(OUTLINE_REPORT)]
set floorplan_cells [lindex [regexp -inline {cell_area (\S+)} [read $outline]] 1]
close $outline
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set halo_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set w [um [$master getWidth]]
    set h [um [$master getHeight]]
    set macro_area [expr {$macro_area + $w * $h}]
    set halo_area [expr {$halo_area + 2 * $::env(MACRO_HALO_X) * $h + 2 * $::env(MACRO_HALO_Y) * $w}]
  }
}
set starting [expr {$floorplan_cells / ($core_area - $macro_area - $halo_area)}]
if {abs($starting - $::env(CORE_UTILIZATION)) > 0.02} {
  fail [format "rows %.1f%% full at the floorplan, not %.0f%%" [expr {100 * $starting}] [expr {100 * $::env(CORE_UTILIZATION)}]]
}

# macros: R0 or MY, pin edge toward the cells that they talk to, soft room at the pin edge
set blockages [$block getBlockages]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient"
    continue
  }
  set pin_x [expr {$orient eq "R0" ? [um [$box xMin]] : [um [$box xMax]]}]

  # cells below the macro face neither edge, so only those beside it count
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set cell_x [um [[$cell getBBox] xCenter]]
      if {$cell ne $inst && ![[$cell getMaster] isBlock] && ($cell_x < $x0 || $cell_x > $x1)} {
        set sum [expr {$sum + $cell_x}]
        incr count
      }
    }
  }
  if {$count > 0} {
    set logic_x [expr {$sum / $count}]
    if {($orient eq "R0" && $logic_x > $pin_x) || ($orient eq "MY" && $logic_x < $pin_x)} {
      fail [format "macro %s has its pins away from its cells (mean x %.1f um, pin edge %.1f um)" $name $logic_x $pin_x]
    }
  }

  set room 0
  set reach [expr {$::env(MACRO_HALO_X) + 1.0 + $::env(PIN_ROOM_DEPTH)}]
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax]
        && [um [$area xMax]] <= $pin_x + $reach && [um [$area xMin]] >= $pin_x - $reach} {
      set room 1
    }
  }
  if {!$room} {
    fail "macro $name has no room for hold buffers at its pins"
  }
}

# pins: signals on the south edge on M5, supplies on M6
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          fail "supply pin $name on $layer"
        }
      } elseif {$layer ne "M5" || [$shape yMin] != [$die yMin]} {
        fail "pin $name on $layer at y [um [$shape yMin]], not on the south edge on M5"
      }
    }
  }
}

# supply wiring stays at or below M6
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# scan: every flop on one of the chains, which run from scan_in[i] to scan_out[i]
set chains $::env(SCAN_CHAINS)
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
# Placement puts buffers on the scan ports and on loaded flop outputs, and
# repair may feed SI from an inverter pair that shares the functional
# inverter, so links are searched through buffers and inverters. A link
# counts only where the inversions cancel.
proc reached {net} {
  set frontier [list [list $net 0]]
  set seen [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item each parity
      foreach iterm [$each getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
          continue
        }
        set out [[$cell findITerm Y] getNet]
        set flip [expr {[string match *INV* $master] ? 1 - $parity : $parity}]
        set key [list $out $flip]
        if {$out ne "NULL" && $key ni $seen} {
          lappend next $key
          lappend seen $key
        }
      }
    }
    set frontier $next
  }
  return $seen
}

proc scan_load {net} {
  foreach item [reached $net] {
    lassign $item each parity
    foreach iterm [$each getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$parity} {
          fail "SI of [[$iterm getInst] getName] is inverted"
        }
        return [$iterm getInst]
      }
    }
  }
  return "NULL"
}

proc reaches_port {net port} {
  foreach item [reached $net] {
    lassign $item each parity
    if {$each eq $port && !$parity} {
      return 1
    }
  }
  return 0
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set inst [scan_load $net]
  while {$inst ne "NULL" && $length <= $flops} {
    incr length
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
    set inst [scan_load $net]
  }
  if {$length > $flops} {
    fail "chain $chain loops"
  }
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {![reaches_port $net $scan_out]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {[string match {*sync*first*} $last]} {
    fail "chain $chain ends on $last"
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != $flops} {
  fail "$chained of $flops scan flops are on the chains"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one"
}

puts [format "checked %s: height %.2f um, rows %.1f%% full, %d macros, chains %s" \
  $::env(LEVEL) $height [expr {100 * $starting}] [llength $macros] $lengths]
if {[llength $failures]} {
  error "[llength $failures] layout checks failed"
}
