source flow/libs.tcl

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

set block [ord::get_db_block]
set db [ord::get_db]
set site asap7sc7p5t
set row_height 0.27
set grid 0.432

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# outline from the area at the starting utilization, with every flop
# counted as the scan flop that replaces it after this stage
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set w [ord::dbu_to_microns [$master getWidth]]
    set h [ord::dbu_to_microns [$master getHeight]]
    set macro_area [expr {$macro_area + $w * $h}]
    set halo_area [expr {$halo_area + 2 * $::env(MACRO_HALO_X) * $h + 2 * $::env(MACRO_HALO_Y) * $w}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $name -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# the width holds the row area at the starting utilization plus the macros
# and their halos, which no row enters
set margin $::env(CORE_MARGIN)
set height $::env(PARTITION_HEIGHT)
set core_height [expr {$height - 2 * $margin}]
set utilization $::env(CORE_UTILIZATION)
set core_width [expr {($cell_area / $utilization + $macro_area + $halo_area) / $core_height}]
set width [snap_up [expr {$core_width + 2 * $margin}] $grid]
if {[info exists ::env(PARTITION_WIDTH)] && $::env(PARTITION_WIDTH) ne ""} {
  set width $::env(PARTITION_WIDTH)
}
set core_area [expr {($width - 2 * $margin) * $core_height}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, halos %.1f um2, rows %.1f%% full, core %.1f%% full" \
  $width $height $cell_area $macro_area $halo_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area - $halo_area)}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set outline [open $::env(STAGE_DIR)/outline.txt w]
puts $outline "width $width\nheight $height\ncell_area $cell_area\nmacro_area $macro_area\nhalo_area $halo_area"
close $outline

initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS_TCL)

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# macros stand on rows and on the M4 track grid of their pins
set macro_y_step 2.16

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# one column of macros, stacked from the top of the core down; pin_side
# says where the macro pins face: east (MY) or west (R0)
proc place_column {names x_edge pin_side} {
  global core_y0 core_y1 macro_y_step grid
  set y_top $core_y1
  foreach name $names {
    lassign [macro_size $name] w h
    set y [expr {floor(($y_top - $h) / $macro_y_step) * $macro_y_step}]
    if {$pin_side eq "east"} {
      set x [snap_up $x_edge $grid]
      set orient MY
    } else {
      set x [expr {floor(($x_edge - $w) / $grid) * $grid}]
      set orient R0
      # An M5 track on the grid runs over the west-facing pins of these
      # macros, and the router's vias there come too near the supply bars
      # inside the macro (337 spacing faults in the lane). Moved east by the
      # shift, no track crosses the pins, as in the mirrored copies.
      if {[[[ord::get_db_block] findInst $name] getMaster] ne "NULL"
          && [[[[ord::get_db_block] findInst $name] getMaster] getName] in $::env(PIN_SHIFT_MACROS)} {
        set x [expr {$x + $::env(PIN_SHIFT)}]
      }
    }
    if {$y < $core_y0} {
      error "macro column at x $x_edge is too tall for the core at $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set y_top [expr {$y - $macro_y_step}]
  }
}

# Room for hold buffers beside each macro pin edge, clear of the endcaps and
# of the rows that belong to the next macro. The blockage is soft: global
# placement leaves it empty, and later buffers may still be legalized there.
proc keep_pin_room {names depth} {
  set block [ord::get_db_block]
  set clearance [expr {$::env(MACRO_HALO_X) + 0.5}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $corner}]
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $corner}] x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
      set from [expr {$x1 + $clearance}]
      set to [expr {$from + $depth}]
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0} {
          set to [expr {min($to, $ox0 - $clearance)}]
        }
      }
    } else {
      set to [expr {$x0 - $clearance}]
      set from [expr {$to - $depth}]
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox1 <= $x0 && $oy0 < $y1 && $oy1 > $y0} {
          set from [expr {max($from, $ox1 + $clearance)}]
        }
      }
    }
    if {$to > $from} {
      create_blockage -region [list $from $y0 $to $y1] -soft
    }
  }
}

# pins along the south edge on M5, in the order given, centred on x_centre
proc place_south_pins {ports x_centre pitch} {
  set x [expr {$x_centre - 0.5 * $pitch * ([llength $ports] - 1)}]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

source flow/floorplan_$::env(LEVEL).tcl

# taps, also in the short rows beside macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

source flow/pdn.tcl

source flow/scan_swap.tcl

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
