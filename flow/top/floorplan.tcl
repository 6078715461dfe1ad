source flow/libs.tcl

read_verilog $::env(NETLIST)
link_design pbc

set block [ord::get_db_block]
set db [ord::get_db]
set site asap7sc7p5t
set grid 0.432

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# partitions in the order of the data flow: the lanes take records from the
# distributor in the west, the packer takes their codes at the east end
set lanes {}
set packers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master findMTerm tri_valid] ne "NULL"} {
    lappend lanes [list [$inst getName] $inst]
  } elseif {[$master findMTerm wr_valid] ne "NULL"} {
    lappend packers [list [$inst getName] $inst]
  } else {
    error "floorplan: block [$inst getName] of [$master getName] is neither a lane nor the packer"
  }
}
if {[llength $lanes] == 0 || [llength $packers] != 1} {
  error "floorplan: [llength $lanes] lanes and [llength $packers] packers found"
}
set partitions [lmap entry [concat [lsort -dictionary -index 0 $lanes] $packers] {lindex $entry 1}]

set partition_height 0.0
foreach inst $partitions {
  set partition_height [expr {max($partition_height, [microns [[$inst getMaster] getHeight]])}]
}

# top cells, with every flop counted as the scan flop that replaces it; the
# corridor stages and the L2 port stand in the corridor, the rest in the
# distributor region
set region_area 0.0
set corridor_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [$inst getName]
  set in_corridor 0
  foreach pattern $::env(CORRIDOR_CELLS) {
    if {[string match $pattern $name]} {
      set in_corridor 1
      break
    }
  }
  if {$in_corridor} {
    set corridor_area [expr {$corridor_area + $area}]
  } else {
    set region_area [expr {$region_area + $area}]
  }
}

# The strip is the partitions over the corridor, the distributor region to
# their west, and the gaps. The region holds its share of the top cells at
# the starting utilization over the full core height.
set margin $::env(CORE_MARGIN)
set utilization $::env(CORE_UTILIZATION)
set corridor_height $::env(CORRIDOR_HEIGHT)
set gap $::env(PARTITION_GAP)
set halo $::env(BLOCK_HALO)
if {$gap > $::env(PARTITION_GAP_LIMIT)} {
  error "floorplan: gap of $gap um is wider than the limit of $::env(PARTITION_GAP_LIMIT) um"
}
if {$halo < $gap} {
  error "floorplan: a block halo of $halo um would leave rows in the $gap um gaps"
}

set height [expr {$partition_height + $corridor_height}]
set core_height [expr {$height - 2 * $margin}]
set region_x1 [expr {$margin + $region_area / $utilization / $core_height}]
set x [snap_up [expr {$region_x1 + $gap}] $grid]
set region_x1 [expr {$x - $gap}]

set sites {}
foreach inst $partitions {
  lappend sites [list $inst $x]
  set width [microns [[$inst getMaster] getWidth]]
  set strip_width [expr {$x + $width}]
  set x [snap_up [expr {$x + $width + $gap}] $grid]
}

set region_rows [expr {($region_x1 - $margin) * $core_height}]
set corridor_rows [expr {($strip_width - $margin - $region_x1) * ($corridor_height - $halo - $margin)}]
puts [format "floorplan: strip %.3f x %.3f um (%.2f to 1), partitions %.3f um high over a %.3f um corridor" \
  $strip_width $height [expr {$strip_width / $height}] $partition_height $corridor_height]
puts [format "floorplan: distributor region %.3f um wide, %.1f um2 of cells in %.1f um2 of rows, %.1f%% full" \
  [expr {$region_x1 - $margin}] $region_area $region_rows [expr {100.0 * $region_area / $region_rows}]]
puts [format "floorplan: corridor %.1f um2 of cells in %.1f um2 of rows, %.1f%% full" \
  $corridor_area $corridor_rows [expr {100.0 * $corridor_area / $corridor_rows}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $strip_width $height] \
  -core_area [list $margin $margin [expr {$strip_width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS_TCL)

# partitions stand on the corridor and reach the north edge; the gaps take no cells
set previous_x1 $region_x1
foreach site_entry $sites {
  lassign $site_entry inst x
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $corridor_height]
  $inst setPlacementStatus FIRM
  set width [microns [[$inst getMaster] getWidth]]
  puts [format "floorplan: %s at x %.3f to %.3f" [$inst getName] $x [expr {$x + $width}]]
  create_blockage -region [list $previous_x1 $corridor_height $x $height]
  set previous_x1 [expr {$x + $width}]
}

# Global placement fills the corridor west of the packer only sparsely, so
# that the distributor logic stays in its region and the corridor's tracks
# serve the east-west nets. The packer's stretch stays open for the L2 port.
set packer_x0 [lindex $sites end 1]
create_blockage -region [list $region_x1 0 $packer_x0 $corridor_height] -max_density $::env(CORRIDOR_DENSITY)

# pins on an edge, in the order given, each at its own position along the edge
proc place_edge_pins {ports layer edge positions} {
  global strip_width height
  foreach port $ports position $positions {
    switch $edge {
      north {set location [list $position $height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
    }
    # each pin runs along its layer's direction: M5 upright on the north and
    # south edges, M4 across on the west edge
    set size [expr {$edge eq "west" ? {0.4 0.024} : {0.024 0.4}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc spread {count centre pitch} {
  set first [expr {$centre - 0.5 * $pitch * ($count - 1)}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$first + $i * $pitch}]
  }
  return $positions
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

set pitch $::env(PIN_PITCH)

# the tiler sits to the north and feeds the distributor's input registers
set tiler_pins [concat tiler_valid [bus tiler_data [llength [get_ports tiler_data*]]] tiler_ready]
set tiler_positions [spread [llength $tiler_pins] [expr {0.5 * ($margin + $region_x1)}] $pitch]
if {[lindex $tiler_positions end] > min($region_x1, 0.25 * $strip_width)} {
  error "floorplan: the tiler pins do not fit over the distributor region inside the western quarter"
}
place_edge_pins $tiler_pins M5 north $tiler_positions

# Each L2 pin stands below the packer pin of the same bit, so that the write
# bus drops straight through its corridor stage and the L2 port registers.
set packer [lindex $partitions end]
set packer_x [microns [lindex [$packer getLocation] 0]]
set l2_pins {}
set l2_positions {}
foreach mterm [[$packer getMaster] getMTerms] {
  set name [$mterm getName]
  if {![regsub {^wr_} $name l2_ l2_name]} {
    continue
  }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  lappend l2_pins $l2_name
  lappend l2_positions [expr {$packer_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
}
set credit_x [lindex $l2_positions [lsearch $l2_pins l2_credit]]
lappend l2_pins l2_ready
lappend l2_positions [expr {$credit_x - $pitch}]
if {[llength $l2_pins] != [llength [get_ports l2_*]]} {
  error "floorplan: [llength $l2_pins] of [llength [get_ports l2_*]] L2 ports have a packer pin above them"
}
if {[tcl::mathfunc::min {*}$l2_positions] < 0.75 * $strip_width} {
  error "floorplan: the L2 pins leave the eastern quarter"
}
place_edge_pins $l2_pins M5 south $l2_positions

# clock, reset and scan enter at corridor height, where their nets run east
set chains [llength [get_ports scan_in*]]
set west_pins [concat [bus scan_in $chains] rst_n scan_en [bus scan_out $chains]]
set west_pitch [expr {2 * $pitch}]
place_edge_pins $west_pins M4 west [spread [llength $west_pins] [expr {0.5 * $corridor_height}] $west_pitch]
place_pin -pin_name clk -layer M6 -location [list 0 [expr {0.5 * $corridor_height}]] \
  -pin_size {0.4 0.032} -force_to_die_boundary

# The synchronizer output closes tiler_ready in the north-west and the L2
# outputs in the south-east within the cycle, so its two flops stand in the
# corridor midway between the two pin groups.
set pin_centres {}
foreach group [list $tiler_positions $l2_positions] {
  lappend pin_centres [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
}
set sync_x [expr {0.5 * [tcl::mathop::+ {*}$pin_centres]}]
set sync_y [expr {0.5 * $corridor_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] <= $sync_y && $sync_y < [microns [$box yMax]]} {
    set sync_row $row
  }
}
set site_width [microns [[$sync_row getSite] getWidth]]
set x [expr {$margin + round(($sync_x - $margin) / $site_width) * $site_width}]
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    $inst setOrient [$sync_row getOrient]
    $inst setLocation [ord::microns_to_dbu $x] [[$sync_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at x %.3f in the corridor" [$inst getName] $x]
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $site_width}]
  }
}

# taps; the halo cuts the rows out of the gaps and off the top of the corridor
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

source flow/top/pdn.tcl

source flow/top/scan_swap.tcl

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
