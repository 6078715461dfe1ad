# worst and total slack of every loaded corner, on one line
proc slack_line {label} {
  set line [format "%-16s" $label]
  foreach scene [sta::scenes] {
    append line [format "  %s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  return $line
}

# standard cell area in um2, macros and taps left out
proc cell_area {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc check_supplies {stage} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$stage: $unconnected supply pins on no net"
  }
}

proc report_corners {reports} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      > $reports/setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      > $reports/hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
}
