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

# The hold repair also restructures logic for setup (the rebuffer inverters),
# so cells outside the rule are listed by master for the log, and the hold
# buffers and delay cells among them stop the run, since the share would miss
# them.
proc check_hold_insertions {before step} {
  set outside {}
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || [hold_cell $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr outside $master
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend delays "[$inst getName] ($master)"
    }
  }
  puts "$step: inserted outside the hold cell rule: [expr {[dict size $outside] ? $outside : {none}}]"
  if {[llength $delays]} {
    error "$step: [llength $delays] buffers inserted outside the hold cell rule: [lrange $delays 0 9]"
  }
}
