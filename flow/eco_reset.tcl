source flow/slack.tcl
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

read_db $::env(RELEASED)
set block [ord::get_db_block]
global_route -start_incremental
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(STAGE_DIR)
set summary [open $reports/summary.txt w]

proc say {line} {
  puts $::summary $line
  puts $line
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_register $inst] && [output_iterm $inst] ne "NULL"}]
}

proc master_named {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# the synchronizer's last stage and its output
set sync NULL
foreach inst [$block getInsts] {
  if {[string match {u_reset.u_sync.q*} [$inst getName]] && [is_register $inst]} {
    set sync $inst
  }
}
if {$sync eq "NULL"} {
  error "no synchronizer flop u_reset.u_sync.q"
}
set sync_out [[output_iterm $sync] getNet]
set sync_clock [[$sync findITerm CLK] getNet]
say "synchronizer [$sync getName], output [$sync_out getName], clock [$sync_clock getName]"

# the logic cone from the synchronizer to the registers that sample it
set cone {}
set loads_of [dict create]
set frontier [list $sync_out]
set reached {}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend reached [list [$inst getName] [[$iterm getMTerm] getName]]
    } elseif {[is_logic $inst]} {
      if {[lsearch -exact $cone $inst] < 0} {
        lappend cone $inst
        lappend frontier [[output_iterm $inst] getNet]
      }
    } else {
      error "the synchronizer reaches [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    error "the synchronizer reaches port [$bterm getName]"
  }
}

# The stretch counter keeps the synchronizer output; every other register
# that samples it takes the registered copy.
set kept_pattern {u_reset.stretch_q*}
proc kept_register {name} {
  foreach pattern $::kept_pattern {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set moved_registers {}
foreach pair [lsort -unique $reached] {
  lassign $pair name pin
  if {$pin ne "D"} {
    error "the synchronizer reaches $name/$pin"
  }
  if {[kept_register $name]} {
    say "kept on the synchronizer: $name"
  } else {
    lappend moved_registers $name
    say "moved to the registered copy: $name"
  }
}

# which side of the cone each cell serves: 1 stretch counter, 2 the rest, 3 both
set side [dict create]
proc side_of {inst} {
  global side
  set name [$inst getName]
  if {[dict exists $side $name]} {
    return [dict get $side $name]
  }
  dict set side $name 0
  set result 0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_register $load]} {
      set result [expr {$result | ([kept_register [$load getName]] ? 1 : 2)}]
    } elseif {[is_logic $load]} {
      set result [expr {$result | [side_of $load]}]
    }
  }
  dict set side $name $result
  return $result
}
foreach inst $cone {
  side_of $inst
}

# new cells
set new_cells {}
set inverter [odb::dbInst_create $block [master_named INVx1_ASAP7_75t_L] u_reset.open_inv]
set copy_in [odb::dbNet_create $block u_reset.open_d]
set copy_out [odb::dbNet_create $block u_reset.open_q_n]
connect $inverter A $sync_out
connect $inverter Y $copy_in
lappend new_cells [list $inverter $sync]

# SDFH has only QN, so the flop takes the inverse of the synchronizer's QN and
# gives a registered copy of the same sense.
set copy [odb::dbInst_create $block [master_named SDFHx1_ASAP7_75t_L] {u_reset.open_q$_DFF_P_}]
connect $copy D $copy_in
connect $copy QN $copy_out
connect $copy CLK $sync_clock
lappend new_cells [list $copy $sync]

# cells that serve both sides are copied for the moved side; cells that serve
# only the moved side are rewired in place
set copies [dict create]
set rewired 0
foreach inst $cone {
  if {[dict get $side [$inst getName]] == 3} {
    set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_open"]
    set net [odb::dbNet_create $block "[[[output_iterm $inst] getNet] getName]_open"]
    dict set copies [$inst getName] [list $twin $net]
    lappend new_cells [list $twin $inst]
  }
}
proc moved_source {net} {
  global sync_out copy_out copies
  if {$net eq $sync_out} {
    return $copy_out
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $copies [[$driver getInst] getName]]} {
    return [lindex [dict get $copies [[$driver getInst] getName]] 1]
  }
  return $net
}
foreach inst $cone {
  set name [$inst getName]
  set cell_side [dict get $side $name]
  if {$cell_side <= 1} {
    continue
  }
  set target $inst
  if {$cell_side == 3} {
    lassign [dict get $copies $name] target out_net
    connect $target [[[output_iterm $inst] getMTerm] getName] $out_net
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [moved_source [$iterm getNet]]
    if {$target ne $inst || $source ne [$iterm getNet]} {
      connect $target [[$iterm getMTerm] getName] $source
      incr rewired
    }
  }
}

# the moved registers take the copy's side of the cone
foreach name $moved_registers {
  set iterm [[$block findInst $name] findITerm D]
  set source [moved_source [$iterm getNet]]
  if {$source ne [$iterm getNet]} {
    $iterm connect $source
    incr rewired
  }
}
say "cone of [llength $cone] cells: [dict size $copies] copied for the moved side, $rewired pins reconnected"

# The new flop goes on the chain ahead of the nearest scan flop on the same
# clock net, and takes that flop's scan enable.
set sync_x [lindex [$sync getLocation] 0]
set sync_y [lindex [$sync getLocation] 1]
set next_flop NULL
set best 0
foreach iterm [$sync_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || $inst eq $copy} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $sync_x) + abs($y - $sync_y)}]
  if {$next_flop eq "NULL" || $distance < $best} {
    set next_flop $inst
    set best $distance
  }
}
if {$next_flop eq "NULL"} {
  error "no scan flop on [$sync_clock getName]"
}
set chain_in [[$next_flop findITerm SI] getNet]
connect $copy SI $chain_in
connect $copy SE [[$next_flop findITerm SE] getNet]
connect $next_flop SI $copy_out
say "scan: [$copy getName] linked ahead of [$next_flop getName], after net [$chain_in getName]"

# the chain that gained the flop: follow the scan path to its scan_out port,
# through scan inputs, partitions and single-input cells such as hold buffers
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}
proc scan_port_after {net depth} {
  if {$depth > 20000} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [$bterm getName]
    }
  }
  set hops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend hops [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    } elseif {$pin eq "SI"} {
      lappend hops [[output_iterm $inst] getNet]
    } elseif {[is_logic $inst] && [single_input $inst]} {
      lappend hops [[output_iterm $inst] getNet]
    }
  }
  foreach hop $hops {
    set port [scan_port_after $hop [expr {$depth + 1}]]
    if {$port ne ""} {
      return $port
    }
  }
  return ""
}
interp recursionlimit {} 100000
set chain_port [scan_port_after $copy_out 0]
if {![regexp {scan_out\[(\d+)\]} $chain_port -> chain_index]} {
  error "the new flop's chain ends on $chain_port"
}
say "scan: chain $chain_index gains [$copy getName]"

# the stitch log of placement with the new length of that chain, for the scan check
set stitch_in [open $::env(STITCH_LOG)]
set stitch_out [open $reports/stitch_log.txt w]
set logged 0
while {[gets $stitch_in line] >= 0} {
  if {[regexp {^scan: chain (\d+) returns from (\S+) through (\d+) corridor and\s+(\d+) region} $line -> chain from corridor region]} {
    if {$chain == $chain_index} {
      incr corridor
    }
    puts $stitch_out "scan: chain $chain returns from $from through $corridor corridor and $region region flops"
    incr logged
  }
}
close $stitch_in
close $stitch_out
if {$logged == 0} {
  error "no chain lengths in $::env(STITCH_LOG)"
}

# free sites: fill and decap cells next to each new cell's anchor give way
set fill_masters $::env(FILL_CELLS)
proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set window [expr {20 * $units}]
set removed_fill 0

# rows near the synchronizer, nearest first, with their cells
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {abs([$box yMin] - $sync_y) <= $window + $row_height && abs([$box xMin] - $sync_x) <= 2 * $window} {
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set dy [expr {abs([$box yMin] - $sync_y)}]
  if {$dy <= $window} {
    lappend rows [list $dy $row]
  }
}
set rows [lsort -integer -index 0 $rows]

foreach pair $new_cells {
  lassign $pair inst anchor
  set width [[$inst getMaster] getWidth]
  lassign [$anchor getLocation] anchor_x anchor_y
  set best_spot {}
  set best_distance 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set key [$box yMin]
    set cells {}
    if {[dict exists $row_cells $key]} {
      set cells [lsort -integer -index 0 [dict get $row_cells $key]]
    }
    for {set i 0} {$i < [llength $cells]} {incr i} {
      set start [lindex $cells $i 0]
      if {abs($start - $anchor_x) > $window || ![is_fill [lindex $cells $i 2]]} {
        continue
      }
      set end $start
      set run {}
      for {set j $i} {$j < [llength $cells] && $end - $start < $width} {incr j} {
        lassign [lindex $cells $j] x0 x1 cell
        if {$x0 != $end || ![is_fill $cell]} {
          break
        }
        lappend run $cell
        set end $x1
      }
      if {$end - $start < $width} {
        continue
      }
      set distance [expr {abs($start - $anchor_x) + abs([$box yMin] - $anchor_y)}]
      if {$best_spot eq {} || $distance < $best_distance} {
        set best_spot [list $row $start $run]
        set best_distance $distance
      }
    }
  }
  if {$best_spot eq {}} {
    error "no free sites for [$inst getName] within 20 um"
  }
  lassign $best_spot row start run
  set key [[$row getBBox] yMin]
  set kept {}
  foreach entry [dict get $row_cells $key] {
    if {[lsearch -exact $run [lindex $entry 2]] < 0} {
      lappend kept $entry
    }
  }
  lappend kept [list $start [expr {$start + $width}] $inst]
  dict set row_cells $key $kept
  foreach cell $run {
    odb::dbInst_destroy $cell
    incr removed_fill
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $start [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  say [format "placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($start) / $units}] [expr {double([[$row getBBox] yMin]) / $units}]]
}
say "fill and decap cells taken out: $removed_fill"
global_connect
check_placement -verbose

# the changed nets lose their wires and are routed again
set changed {}
foreach pair $new_cells {
  foreach iterm [[lindex $pair 0] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
foreach name $moved_registers {
  set net [[[$block findInst $name] findITerm D] getNet]
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}
foreach net [list $sync_out $chain_in [[$next_flop findITerm SI] getNet]] {
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}
foreach name [dict keys $copies] {
  set net [[output_iterm [$block findInst $name]] getNet]
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
say "nets routed again: [llength $changed]"
filler_placement -prefix ECO_FILL_ $fill_masters
check_placement -verbose
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Extraction drops the router's patches, so the layout is written first.
write_db $reports/pbc.odb
write_def $reports/pbc.def
write_verilog $reports/pbc.v

source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/pbc.spef
read_spef $reports/pbc.spef
say [slack_line "extracted"]
set total [cell_area]
say [format "cell area %.2f um2" $total]

# hold cells of the released repairs, by the names that the repair gives them
set count 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
say [format "hold cells %d, %.2f um2, %.2f%% of the cell area" $count $area [expr {100.0 * $area / $total}]]
report_corners $reports
report_clock_skew > $reports/skew.txt

# the ECO fails on a router fault or on slack below the floor (0 ps unless set)
set floor [sta::time_ui_sta [expr {[info exists ::env(ECO_MIN_SLACK_PS)] ? $::env(ECO_MIN_SLACK_PS) : 0}]]
set faults [file size $reports/drc.rpt]
foreach scene [sta::scenes] {
  foreach kind {max min} {
    if {[sta::worst_slack_scene $scene $kind] < $floor} {
      error "[$scene name] $kind slack [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]] ps is below the floor"
    }
  }
}
if {$faults > 0} {
  error "the router left faults, see $reports/drc.rpt"
}

# the time that open_q has to settle before each register that samples it
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes [$scene name] -from [get_cells {u_reset.open_q*}] \
    -group_path_count 40 -endpoint_path_count 1 -format end > $reports/open_q_[$scene name].txt
}
close $summary
