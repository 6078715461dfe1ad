# hold cells
# A hold cell is any HB delay cell, and any cell that the repairs or the ECO
# insert for hold under their own names: hold* (the hold repair's and the
# ECO's pads), input_pad* and window_pad* (which may be buffers).
# scripts/check_targets.py reads these two lists from this file.
set hold_cell_names {hold* input_pad* window_pad*}
set hold_cell_masters {HB*}

proc hold_cell {inst} {
  foreach pattern $::hold_cell_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  foreach pattern $::hold_cell_names {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# count, area in um2, and count by master
proc hold_cells {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict incr kinds [$master getName]
  }
  return [list $count $area $kinds]
}

proc hold_cell_line {total} {
  lassign [hold_cells] count area
  return [format "hold cells %d, %.2f um2, %.2f%% of the cell area (names %s, masters %s)" \
    $count $area [expr {100.0 * $area / $total}] $::hold_cell_names $::hold_cell_masters]
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# A hold step that added a cell outside the rule would leave it out of the
# share, so the step stops the run.
proc check_hold_insertions {before step} {
  set outside {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && ![hold_cell $inst]} {
      lappend outside "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {[llength $outside]} {
    error "$step: [llength $outside] inserted cells outside the hold cell rule: [lrange $outside 0 9]"
  }
}
